===========
Release 1.1
===========

Release 1.1 adds the 1.125 GHz grade beside release 1.0 and is commit
5fd9745. From a clean checkout of it, with ``build/`` empty and the locked
limits and testbench beside the checkout, ``make signoff`` rebuilt release
1.0 (the frozen levels, the updated kit and the ECO of both levels) and the
1.125 GHz grade, gave SIGNOFF PASS on all six configurations, ran the
project's checks on the frozen, the ECO'd and the 1.125 GHz design and wrote
the hand-off views of all three into ``build/handoff`` (run make_signoff3,
exit status 0, 6,558 s). ``signoff run --release`` on
``signoff/mgt_lookup_1125.toml`` and ``signoff/mgt_top_1125.toml`` in the
same build then gave SIGNOFF PASS at both levels (runs release_1_1_lookup
and release_1_1_top); the top's --release run was started once the
partition's had passed and ran beside the end of make signoff. The verdicts
and the checks' lines are in ``release_1_1_excerpt.txt``; the FAIL lines
among them are the checks' own bad copies, each followed by the line that
says it was caught.

The lock was compared in this run: the lock check passed in each of the six
runs of make signoff and in both --release runs, so the limits files and
the testbench equal the locked ones.

Release 1.0 came out as released. The rebuilt ECO'd partition's DEF is
byte for byte the one of release 1.0 (and of its recorded run
mgt_lookup_eco_record), and release 1.0's flat timing figures came out the
same. The grade's routed DEFs are byte for byte those of its recorded runs
mgt_lookup_1125_record and mgt_top_1125_record, and every figure of the
README's table came out the same in the release run, so none was corrected.

The 1.125 GHz grade is signed off at both levels: setup +26.3 ps and hold
+7.0 ps in the partition, +30.9 ps and +17.2 ps at the top, and flat timing
across the hierarchy +28.8 ps of func setup at SS and +15.0 ps of hold at
FF. Release 1.0 stays signed off.

Later commits add this record, the README's release note and documents.
None changes the RTL, the constraints, the flow or the sign-off
configurations.
