#!/bin/bash
# Every program the build calls must be on PATH, or the landing stops here.
status=0
for tool in make python3 signoff gatesyn laypnr poppy eqcheck openroad verilator; do
    if ! command -v "$tool" >/dev/null; then
        echo "missing tool: $tool"
        status=1
    fi
done
gatesyn --version
laypnr -version
poppy --version
eqcheck --version
exit $status
