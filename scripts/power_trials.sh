#!/bin/bash
# Runs the layout trials of a list, TRIAL_JOBS (3) at a time
#   scripts/power_trials.sh TRIALS STAGE_POWER_DIR
# Each line of TRIALS is 'name | stages | settings | what', the settings
# environment variables with '@' for a space, or '-'. The base layout is
# built and measured by the caller first, so that no trial starts it. Each
# other trial is laid out to global routing and measured (make
# power-trial-1125c), then routed and its insertion delay estimated (make
# insertion-estimate-1125c), whose bound a trial may miss; but both
# corners' lines must be there, or the script fails.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
trials=${1:?usage: power_trials.sh TRIALS STAGE_POWER_DIR}
out=${2:?usage: power_trials.sh TRIALS STAGE_POWER_DIR}
jobs=${TRIAL_JOBS:-3}
mkdir -p "$out"
[ -f "$trials" ] || { echo "FAIL: missing $trials"; exit 1; }

run_trial() {
    local name=$1 settings=$2 log=$out/$1.log
    (
        if [ "$settings" != "-" ]; then
            for setting in $settings; do
                case $setting in
                    [A-Z_]*=*) export "${setting%%=*}=$(echo "${setting#*=}" | tr '@' ' ')" ;;
                    *) echo "FAIL: setting '$setting' of trial $name is no VARIABLE=VALUE"; exit 1 ;;
                esac
            done
        fi
        make -C "$root" --no-print-directory power-trial-1125c VARIANT="$name" || exit 1
        make -C "$root" --no-print-directory insertion-estimate-1125c VARIANT="$name"
        exit 0
    ) > "$log" 2>&1 || { tail -20 "$log"; echo "FAIL: trial $name, see $log"; return 1; }
    if [ "$(grep -c '^SS: mean register insertion\|^FF: mean register insertion' "$log")" -ne 2 ]; then
        tail -20 "$log"
        echo "FAIL: trial $name has no insertion estimate at both corners, see $log"
        return 1
    fi
    echo "== trial $name: $settings"
    grep -h '^SS: mean\|^FF: mean' "$log"
}

names=()
settings=()
while IFS='|' read -r name stages setting what; do
    name=$(echo $name)
    setting=$(echo $setting)
    [ -n "$name" ] || { echo "FAIL: a trial without a name in $trials"; exit 1; }
    [ "$name" = base ] && continue
    names+=("$name")
    settings+=("$setting")
done < <(grep -v '^ *#' "$trials" | grep '|')
[ ${#names[@]} -gt 0 ] || { echo "FAIL: no trials in $trials"; exit 1; }

status=0
running=0
for index in "${!names[@]}"; do
    if [ $running -ge "$jobs" ]; then
        wait -n || status=1
        running=$((running - 1))
    fi
    run_trial "${names[$index]}" "${settings[$index]}" &
    running=$((running + 1))
done
while [ $running -gt 0 ]; do
    wait -n || status=1
    running=$((running - 1))
done
exit $status
