bench r4: answers to the second draw of mutants
===============================================

The second draw (``--seed 2``) left eight survivors over all modules and
three in control logic on the RTL of bench r3. The RTL was not changed. The
bench gained four cases and three checks, each written from the
specification, and the figures below come from ``signoff run`` with
``--only lock,design,bench``, ``--only coverage,mutants`` and ``--only
mutants --seed 2``, on the bench of commit b78ec0b.

1 Causes and changes
--------------------

Three survivors showed that the bench never reached a part of the address or
tag space. The main region's base lay at 0x0_0123_4000_0000, so no remote
address carried a one in bits 51:36, and bit 47 of plane link 0's arrival
register stuck at 0 went unseen. The main region now starts at
0xF_FFF3_4000_0000, and the other regions keep those bits at zero. The only
frame with a wrong byte count went to one tag of one plane, while the
partition allocates the lowest free tag, so tag 31 of partition 2 never
compared a byte count. In the ramp of the 128-byte rows, where every tag of
every plane is in use, each plane now first meets a header alone whose byte
count is one step off (``byte_decoys``). The payload128 ramp grew from 1.0 to
1.8 us, so the rows that the decoys hold back have left before the window
opens.

The key cache had been exercised in about twenty of its 256 sets. A new phase
fills a key into every set and looks it up, while the planes wait out their
quiet period after power-up, so it costs the workload run about 3 us. The
keys name an empty region, so every row fails its bounds check and retires
without a read. Each lookup follows one of set 255, whose key sits in way 0
with way 1 invalid, and a fill waits until the lookups of the set before it
have retired, so a set whose clock gate is stuck open takes another set's
state and misses.

The request frames held on planes 0 and 7 across a core reset were released
40 ns into it, before the core domain left reset, so a port side that
acknowledged the reset without waiting for its frame to end looked the same
as one that waited. They now stay on offer through all eleven core resets and
leave 600 ns after the last, and the bench opens a window on each of the two
planes that ends L plus one unit after its frame has left. The pause is
checked at the pins two port cycles after it is set, because a word could
still be taken in the cycle in flight (commit b78ec0b).

The three rate figures were printed and never judged. The bench now fails
when payload_gbps is under 760, payload128_gbps under 697 or retire_gbps
under 1,176 Gb/s, the goals of the specification. Retirement that reads bank
0 in the odd cycles, as bank 1 does, kept every beat right but moved 485 Gb/s.

2 Results
---------

The mutant draws are listed in the following table, before and after.

=============  =================  =================  =================  =================
Draw           all, before        all, after         control, before    control, after
=============  =================  =================  =================  =================
default        26 of 30           26 of 30           19 of 20           17 of 20
seed 2         22 of 30           25 of 30           17 of 20           20 of 20
seed 3         not run            not run            not run            not run
=============  =================  =================  =================  =================

The bench's figures and coverage are listed in the following table.

=======================  ====================  ====================
Figure                   r3 (629d4f3)          r4
=======================  ====================  ====================
payload_gbps             773.3                 776.2
payload128_gbps          713.0                 711.6
retire_gbps              1,199.1               1,196.7
workload, simulated      27.5 us               31.0 us
resets, simulated        58.6 us               59.1 us
runs, wall time          34.4 s                36.1 s
bench check              not recorded          79 s
lines                    98.9% (1355 of 1370)  99.1%
branches                 97.2% (484 of 498)    97.4%
=======================  ====================  ====================

The wall times of the two runs together were taken within the same hour on
the same loaded machine, with the mutant build and no mutant switched on. In
the sign-off build on a quieter machine the runs took 15.9 s (resets) and
8.5 s (workload).

3 Survivors left
----------------

Five survivors of the second draw are left. They are listed in the
following table with the reason for each.

===  ===================================  ==========================================================
No.  Place and change                     Reason
===  ===================================  ==========================================================
3    receive parser of partition 1,       An owed drop marker could leave with an owed end, and one
     ``owe_end`` read as 0 in             dropped frame would go uncounted. Owed entries arise only
     ``push_owed_drop``                   when the 16-word response FIFO is full in mid-frame, which
                                          section 6.5 of the specification rules out at the
                                          specified clocks. No run reaches it, but it is not
                                          equivalent.
7    key cache, way-1 valid bit of set    It shows only when set 253 holds a key in way 1 that is
     253 stuck at 1                       invalidated, or cleared by a core reset, and then looked
                                          up. The sweep fills way 0 of each set. Both ways of all
                                          256 sets take over 1,024 register writes, about 23 us of
                                          simulation, more than the bench's time allows.
15   dispatcher, clock of intake entry    Equivalent. The entry loads the same row half a cycle
     2's clock gate inverted              early, at the falling edge, from registers that changed at
                                          the rising edge before. The translator writes only an
                                          entry whose credit has come back, five cycles after its
                                          last row was taken, and the new row is read no earlier
                                          than the next rising edge.
16   configuration slave, bus-state term  Equivalent on a bus that follows AHB-Lite. The write data
     of ``wdata_load`` stuck at 1         register reloads HWDATA in each cycle until the
                                          acknowledge is seen, but the data phase has wait states
                                          until then and the master holds HWDATA, so the core side
                                          samples the same word. Loads outside an access are
                                          overwritten before the next request rises.
22   merge, ``east_mid_full`` set in      Equivalent. The east chain-end register loads in every
     reset instead of cleared             reset cycle and, through its clear flag, in the first
                                          cycle after, and its inputs are zero then.
===  ===================================  ==========================================================

The second draw therefore stays at 25 of 30 over all modules, under the bar
of 26. The bar allows four survivors, and three of the five are equivalent.

The default draw keeps 26 of 30 over all modules, but control fell from 19 to
17 of 20, still above its bar of 14. Its survivors are 91 (the up flag of
partition 5's response FIFO read as 1 for an owed drop marker), 92 (the
steal pointer's order, left free by the interface) and 93 (the lost reset of
the reorder store's write flag). Survivors 91 and 93 were caught on the bench
of r3 and are not diagnosed yet.

4 Not run
---------

The third draw (``--seed 3``) was not run for lack of time. Gate-level
simulation and the partition's own sign-off (``gre_port``, whose bench is
this one) were not run on the new bench.
