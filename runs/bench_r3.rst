bench r3: register stages of design review R46
==============================================

The top's RTL gained three register stages for the cross-die paths of design
review R46: copies of the plane mask and LIFETIME in the dispatcher, an
arrival register in each plane link, and a credit link with registers at both
ends between the translator and the dispatcher. The bench was not changed.
The figures below come from `signoff run` with `--only lock,design,bench` and
`--only coverage,mutants` on commit 629d4f3, and from the four-state reset
simulation (`make check-reset-x-top`).

1 Results
---------

The results are listed in the following table, against the run on r26's RTL.

=======================  ====================  ====================
Figure                   r26 RTL               629d4f3
=======================  ====================  ====================
payload_gbps             772.8                 773.3
payload128_gbps          712.2                 713.0
retire_gbps              1,196.7               1,199.1
lines                    98.9% (1321 of 1336)  98.9% (1355 of 1370)
branches                 97.2% (480 of 494)    97.2% (484 of 498)
mutants, all             26 of 30              26 of 30
mutants, control         19 of 20              19 of 20
reset simulation         not run here          pass, 83 outputs known
=======================  ====================  ====================

The survivors are those of r26's RTL (3, 12, 14 and 30 of all, 92 of
control), none in a changed unit. The uncovered points are also the same.
The two slot-count branches for a size of zero and one above 512 bytes moved
with the function from the dispatcher to the translator.

2 Another draw
--------------

A second draw (`--seed 2`) catches 22 of 30 in all and fails the bar. Two of
its survivors are in the changed units: bit 47 of the address in link 0's
arrival register stuck at 0, which no run exposes, and the inverted clock of
one intake entry's clock gate, which writes the entry half a cycle early,
long after its last read. The other six survivors of
all and the three of control lie in units that this change did not touch
(key cache, configuration, merge, reorder store, the partition's receive
parser, crossing FIFO and tags). They are left for the bench's owner.

3 Not run
---------

Gate-level simulation, synthesis, equivalence and the layout were not run,
so the routed timing of the changed paths is still that of r26.
