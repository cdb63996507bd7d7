===========
Release 1.0
===========

Release 1.0 is commit 60db9c2. From a clean checkout of it, with ``build/``
empty, ``make signoff`` rebuilt the frozen levels, derived the updated kit,
ran the ECO of both levels, gave SIGNOFF PASS on all four configurations,
ran the project's checks on the frozen and the ECO'd design and wrote the
hand-off views (run make_signoff2, exit status 0, about 80 minutes on 8
layout threads with other runs beside it). ``signoff run --release`` on
``signoff/mgt_lookup_eco.toml`` and ``signoff/mgt_top_eco.toml`` in the
same build then gave SIGNOFF PASS at both levels (runs release_1_0_lookup
and release_1_0_top). The verdicts and the checks' lines are in
``release_1_0_excerpt.txt``.

The rebuilt ECO'd partition's DEF is byte for byte the one of the recorded
run mgt_lookup_eco_record, and every figure in the README's table came out
the same in the release run, so none was corrected.

The lock was not compared in the release run. The lock check is N/A in all
six verdicts, so that run does not show that the limits files match the
locked limits. The excerpt keeps the verdicts and leaves out the check's
own N/A line.

Later commits add run records, the DRC coverage record and its script, and
documents. None changes the RTL, the constraints, the flow, the ECO or the
sign-off configurations.
