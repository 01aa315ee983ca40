Sign-off of main after release v1.1
===================================

The RTL, constraints and layouts are those of release v1.1 (RTL frozen at
ea83cf0, partition layout r9, top layout r45). Main at commit d48d113 adds
the formal check of reason J (bench r8), the faster bench (bench r9) and the
port reset case that catches control mutant 112 (bench r10), with documents
and records. Both levels were signed off again on the build folder of the
v1.1 release run, from a checkout of d48d113, so the bench, coverage,
netlist simulation and mutant checks ran on the new bench and every other
check on the release layouts again.

1 Results
---------

The results are listed in the following table, with the release run of
v1.1 beside them (`release_v1_1.rst`).

==================  =====================================  =====================================
Item                gre_port                               torpoint_gre
==================  =====================================  =====================================
verdict             SIGNOFF PASS, 28 checks                SIGNOFF OPEN, 29 checks pass, goals
                    (release run: PASS, 28)                open on the die area alone (release
                                                           run: FAIL on the record, 28 pass)
record              pass, 18 of 18                         pass, 18 of 18
time                31 min 43 s at ``-j 4``                84 min 21 s at ``-j 8``
bench runs          27 s (2 runs)                          51 s (3 runs, 57 s with the bench of
                                                           v1.1)
coverage            100% lines, 99.35% branches            99.42% lines, 98.19% branches
mutants             28 of 30, 17 of 20 control             28 of 30, 18 of 20 control
survivors           2, 13; control 90, 102, 104            3, 14; control 92, 93
setup, func         +42.9 / +122.1 / +159.7 ps             +56.6 / +152.0 / +197.3 ps
(SS / TT / FF)
hold, func          +32.4 / +16.9 / +7.9 ps                +28.7 / +16.2 / +5.9 ps
(SS / TT / FF)
DRC                 pass                                   pass, 279 of 1,392 windows, 336,637
                                                           markers in 16 stock rules
==================  =====================================  =====================================

The partition's survivors are those of the release run, with their reasons
in bench r5 to r7. At the top, 3 (reason A), 14 (the formal check of bench
r5) and 92 (reason B) survive as before. Control mutant 93 survives where
the command's proof does not end, and the formal check of bench r8 shows it
equivalent (reason J). The command set aside 91, 101 and 102 by its rule
and redrew, and control mutant 112, which survived the run with the release
bars, is caught in the resets run (``mutants/mutants.csv``: ``112, control,
caught, test=resets``).

Reports: `main_gre_port_signoff.txt` and `main_torpoint_gre_signoff.txt`.

2 Not run
---------

- The project's own checks were not run again. None of them reads the bench,
  and the layouts are identical to those of the release run.
- The ``--seed 2`` and ``--seed 3`` mutant draws were not run on the new
  bench.
- CI (``bash .ci/run``, clean clone, empty HOME, bare PATH) passed at commit
  b4a9a0c in 23 min 5 s, with the bench of this record.
