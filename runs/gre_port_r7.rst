gre_port r7: sign-off of the routed partition with today's bench
================================================================

The routed partition of run r6 (layout of commit ceed418; the partition's
RTL has not changed since) was signed off again with the bench of commit
a3323c6 and the pending list of commit c70b992, by `signoff run
signoff/gre_port.toml -j 4 --record` (41 minutes on a loaded machine).
It ends SIGNOFF PASS.

1 Report
--------

The sign-off command's summary lines are given below.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 25 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    6 of 6 items passed, 55 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  lvs          7 of 7 items passed, 193 s
   PASS  grid         7 of 7 items passed, 197 s
   PASS  equiv        5 of 5 items passed, 198 s
   PASS  crossings    5 of 5 items passed, 386 s
   PASS  routing      6 of 6 items passed, 444 s
   PASS  rtl          5 of 5 items passed, 1057 s
   PASS  coverage     3 of 3 items passed, 1069 s
   PASS  parasitics   3 of 3 items passed, 1386 s
   PASS  electrical   13 of 13 items passed, 1386 s
   PASS  slack        36 of 36 items passed, 1388 s
   PASS  corners      11 of 11 items passed, 1388 s
   PASS  bench        6 of 6 items passed, 1420 s
   PASS  power        4 of 4 items passed, 1429 s
   PASS  ir           2 of 2 items passed, 1619 s
   PASS  exceptions   3 of 3 items passed, 1779 s
   PASS  clocks       13 of 13 items passed, 1779 s
   PASS  constrained  19 of 19 items passed, 1779 s
   PASS  sdc          23 of 23 items passed, 1781 s
   PASS  gatesim      4 of 4 items passed, 1839 s
   PASS  drc          3 of 3 items passed, 2018 s
   PASS  mutants      2 of 2 items passed, 2441 s
   N/A   levels       no macro is a hardened block with a gds and no netl
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not co
   SIGNOFF PASS gre_port: 26 passed; not applicable: frozen, macros, ante

2 Figures
---------

The figures of the run are listed in the following table.

===============================  ===============================
figure                           value
===============================  ===============================
setup slack, func, SS / TT / FF  +51.2 / +125.5 / +165.6 ps
hold slack, func, SS / TT / FF   +34.3 / +18.2 / +8.3 ps
hold slack, shift, FF            +5.0 ps
clock skew, latency (SS)         44.4 ps, 180 ps
workload power                   5.01 mW
static IR drop                   1.38 mV (0.197%)
coverage, lines / branches       99.1% / 98.0%
mutants, all / control           86.7% / 80.0%
payload, payload128, retire      776.4, 713.0, 1,196.7 Gb/s
===============================  ===============================

Netlist simulation passed on the synthesized and final netlists from three
random starts and all ones, with the top's RTL around the partition.
