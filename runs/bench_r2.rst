bench r2: two runs, coverage and mutants
========================================

The bench was reworked to keep its runs inside the sign-off command's 40 s
and to answer the mutants that survived. The figures below come from
`signoff run` with `--only design,bench`, `--only coverage`, `--only
mutants` and `--only gatesim`, on the bench of commits 3e3029e to a3323c6.

1 Runs and time
---------------

The port clocks share one phase, so the simulator evaluates their edges
together, and the datapath cases joined the resets run, one power-up fewer.
The two runs are listed in the following table (sign-off build, loaded
machine).

==========  ===========  ============  =========================================
run         simulated    wall time     contents
==========  ===========  ============  =========================================
workload    27.5 us      7.8-11.2 s    payload and payload128 figures, drain
resets      58 us        18.6-18.7 s   registers, sizes, keys, faults, each reset
                                       alone and together, commands, hclk cases
==========  ===========  ============  =========================================

Before, three runs took about 95 s. The throughput figures moved by less than
0.3% over seeds 1 to 4 (payload 775.2 to 778.5, payload128 710.7 to 713.9,
retire 1,196.7 Gb/s).

2 Findings
----------

* The hclk case read a register at the second hclk edge after ``hresetn``
  rose, while the slave was still in reset; the interface now states the
  third edge, and the bench checks both.
* From a random start the resets, declared low, never fell, so the reset
  synchronizers kept their start value until the first clock edge and the
  design's own assertions (gre_plane_link.sv line 137, gre_reorder.sv line
  407) and the plane checks judged random state. Every raw reset now powers
  up high and falls at 10 ps. Netlist simulation then passes from three
  random starts and all ones on the top's synthesized netlist and the
  partition's synthesized and final netlists.

3 Coverage and mutants
----------------------

Coverage and mutants are listed in the following table.

==============  =======  ========  =================  ====================
level           lines    branches  mutants, all       mutants, control
==============  =======  ========  =================  ====================
torpoint_gre    98.9%    97.2%     26 of 30           17 of 20 (12 before)
gre_port        99.1%    98.0%     26 of 30           16 of 20
==============  =======  ========  =================  ====================

The top's control survivors were caught by cases for key-cache sets 200, 201
and 221, sixteen commands in flight, a paused MAC on planes 0 and 7 across a
core reset, and each port reset cutting a frame on offer. Three survive: the
steal pointer's order among urgent planes (92), which the interface leaves
free; a response FIFO condition that no reset sequence reaches (101); and
one whose proof did not finish (93).
