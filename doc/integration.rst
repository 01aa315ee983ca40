Torpoint-GRE integration notes
==============================

1 Levels and instances
----------------------

Torpoint-GRE is delivered as the block ``torpoint_gre``, which contains eight
instances of the hardened port partition ``gre_port`` and all 21 SRAMs. The
top's figures in these notes come from its layout r49 and the partition's
from its layout r17, both built from the RTL and scripts of commit e9fd446
with the ended-deadline repair, on the floorplans, pin regions and flows of
layouts r39 and r9. They were measured on the final databases, in the
sign-off runs of both layouts and in timing sessions of their final netlists
and parasitics (`runs/torpoint_gre_r49.rst`).
Each table names its source. The levels are listed in the following table.

============  ==================  ===============  =========
Level         Instances           Size (um)        Views
============  ==================  ===============  =========
torpoint_gre  (the block)         576.72 x 230.85  section 5
gre_port      u_port0 to u_port7  60.588 x 110.97  section 5
============  ==================  ===============  =========

Instance ``u_portN`` serves network plane N and sits N-th from the west in
the partition row along the north edge. The ports, frames and registers are
given in Torpoint-GRE interface, and the structure and plan in Torpoint-GRE
specification. The macros of layout r49 are listed in the following table,
with the lower left corner of each in the die's coordinates. N is the cell as
drawn and FN its mirror image about the vertical axis (MY).

=========================================================  ===============  ===================================  ===========
Instances                                                  Cell             Lower left corner (um)               Orientation
=========================================================  ===============  ===================================  ===========
``u_port0`` to ``u_port7``                                 gre_port         x = 4.32, 76.896, 149.328, 221.904,  N
                                                                            294.336, 366.912, 439.344, 511.776,
                                                                            y = 116.64
``u_reorder.g_slice[k].u_slice.g_bank[0].u_sram.u_macro``  fakeram_256x128  x = 88.6, 134.04, 179.48, 224.92,    FN
                                                                            308.36, 353.8, 399.24, 444.68
                                                                            for k = 0 to 7, y = 4.56
``u_reorder.g_slice[k].u_slice.g_bank[1].u_sram.u_macro``  fakeram_256x128  26.72 east of bank 0, y = 4.56       N
``u_index_fetch.g_sram[0].u_ring.u_macro``                 fakeram7_256x32  (27.26, 4.32)                        N
``u_index_fetch.g_sram[1].u_ring.u_macro``                 fakeram7_256x32  (35.62, 4.32)                        FN
``u_key_cache.u_tag.u_macro``                              fakeram_256x64   (27.26, 46.56)                       N
``u_key_cache.g_way[0].u_descriptor.u_macro``              fakeram_256x64   (0.54, 46.56)                        FN
``u_key_cache.g_way[1].u_descriptor.u_macro``              fakeram_256x64   (0.54, 4.32)                         FN
=========================================================  ===============  ===================================  ===========

Every macro is placed FIXED, at the same place and orientation as in layout
r39. The partitions are neither rotated nor mirrored, so the pin sides of
section 6 hold for every instance. In each reorder pair the bank 0 macro is
mirrored, so that its pins face those of bank 1 across the 10 um channel that
holds the slice's write registers.

2 Clocks
--------

The clocks are listed in the following table. All are asynchronous to each
other, and each plane's clock is asynchronous to every other plane's.

===============  ============  ===========================  =========================
Port             Frequency     Source                       Enters
===============  ============  ===========================  =========================
core_clk         1171.875 MHz  NIC core PLL                 south edge, centre
port_clk_0 .. 7  781.25 MHz    MAC of plane N               north edge, above u_portN
hclk             400 MHz       fabric                       west edge
scan_clk         100 MHz       tester, on every clock port  as above
===============  ============  ===========================  =========================

Each ``port_clk_N`` clocks both MAC streams of plane N and reaches only
partition N. In the shift mode the chip's clock selection must drive
``scan_clk`` on every clock port, with ``scan_en`` and ``scan_mode`` at 1.
``scan_mode`` must be 0 in the functional mode.

``core_clk`` is buffered by the top's tree, and each partition's ``core_clk``
pin hangs on a leaf of that tree. ``port_clk_N`` has no buffer at the top:
its port is wired straight to the ``port_clk`` pin of ``u_portN``. The
arrival of each clock at the root clock buffer inside each partition of
layout r49 is listed in the following table, as the late rising arrival with
the constraints' 5% derate. The figures come from a flat timing session of
both final netlists with their extracted parasitics (each partition's read at
its instance path) and the functional constraints. For ``core_clk`` the
nearer of the partition's root buffers is given.

========  =========================  ======================
Instance  core_clk at the root       port_clk_N at the root
          buffer, SS / TT / FF (ps)  buffer, SS / TT / FF (ps)
========  =========================  ======================
u_port0   265.8 / 201.4 / 165.9      8.9 / 6.1 / 4.8
u_port1   254.1 / 191.0 / 156.1      9.0 / 6.2 / 4.9
u_port2   240.1 / 175.4 / 140.6      8.8 / 6.0 / 4.8
u_port3   260.8 / 196.7 / 161.2      9.0 / 6.2 / 4.9
u_port4   275.4 / 207.0 / 169.5      8.9 / 6.1 / 4.9
u_port5   260.2 / 190.9 / 152.8      9.0 / 6.2 / 4.9
u_port6   265.6 / 196.4 / 158.4      8.9 / 6.1 / 4.9
u_port7   264.6 / 196.5 / 159.2      9.1 / 6.2 / 5.0
========  =========================  ======================

Inside the partition, the mean arrival at the port registers is 177.2, 128.7
and 101.9 ps after the ``core_clk`` pin and 140.8, 103.1 and 82.1 ps after the
``port_clk`` pin at SS, TT and FF (sign-off of partition layout r17). The
partitions' registers therefore arrive up to about 44 ps after the top's own
mean of 408.9 ps at SS, and ``core_clk`` arrives at every register of the
hierarchy within 54.4, 43.2 and 39.6 ps at SS, TT and FF, at most 463.4 ps
after the port. Each ``port_clk_N`` spans at most 7.8 ps over its registers
and reaches the last of them 158.9 ps after the port at SS (flat timing of
layout r49, the project's own check).

3 Resets
--------

Each clock domain has its own active-low reset, which is synchronized inside
the block. The resets are listed in the following table with the minimum
lengths of Torpoint-GRE specification, section 3.4.

=================  ==========  ============================  ==========================================
Reset              Clock       Minimum assertion (4 cycles)  Handshakes that it starts
=================  ==========  ============================  ==========================================
core_rst_n         core_clk    3.41 ns                       both crossing FIFOs of all eight planes
port_rst_n_0 .. 7  port_clk_N  5.12 ns                       both crossing FIFOs of plane N
hresetn            hclk        10 ns                         the register block's handshake to core_clk
=================  ==========  ============================  ==========================================

The resets may be asserted and released in any order and at any time, alone
or together. Each clock must run while its own reset is asserted, and the
other clocks must keep running until the handshakes have ended. These take
about six port cycles and seven core cycles (14 ns), or longer while a MAC
holds a transmit frame. A reset of one domain leaves the other domains
running, with the effects given in Torpoint-GRE interface, section 10. After
``core_rst_n`` the planes come up only after at least the response lifetime L
and one unit of 1,024 core cycles (11.36 us at the LIFETIME reset value).
``scan_mode`` holds every domain out of reset.

A domain leaves reset at the third rising edge of its clock after its reset
port rises, or at the fourth when the rise falls within the synchronizers'
setup window before the first edge. The first transfer at each port is given
in Torpoint-GRE interface, section 2.

``cmd_ready``, ``dma_req_valid``, ``dma_rsp_ready`` and ``host_valid`` fall as
soon as ``core_rst_n`` is asserted, without a clock edge, from synchronizers
beside their pins. A core reset therefore withdraws a DMA request or a host
beat that is on offer. Each raw reset reaches only reset synchronizers, at
the top and in the partitions, and its wire is bounded to one period of its
own clock (section 7).

4 Duties of the neighbouring blocks
-----------------------------------

4.1 MAC and network
~~~~~~~~~~~~~~~~~~~

The block relies on the MAC of each plane and on the network for the
following rules.

* A reset of ``port_rst_n_N`` cuts the frame that plane N is sending on
  ``macN_tx``. The MAC must discard a transmit frame that ends without
  ``macN_tx_last``, which it does when it is reset by ``port_rst_n_N`` too.
  ``macN_tx_valid`` falls at the first ``port_clk_N`` edge after the
  assertion, so the word on offer at that edge belongs to the cut frame and
  must be dropped with it (Torpoint-GRE interface, section 2).
* The MAC receive stream has no ready. Within a response frame,
  ``macN_rx_valid`` must stay high from the header word to the last word,
  since a gap ends the frame as failed.
* Every response header must reach ``macN_rx`` within the response lifetime
  L of its tag's allocation. L therefore covers the wait in the engine's
  request FIFO, any pause of the MAC (``macN_tx_ready`` low) and the
  network's round trip.
* The network must deliver at most one response per request. A duplicate
  that arrives after its tag has been reused sixteen times would complete the
  read that then holds the tag.
* The MAC must launch the receive words and capture the transmit words on
  ``port_clk_N`` within the budgets of section 7.

4.2 DMA
~~~~~~~

The DMA channel must follow these rules.

* It must be reset by ``core_rst_n``, together with the engine, or by a reset
  that is asserted whenever ``core_rst_n`` is. After such a reset it must
  drop the returns of every request accepted before it, and offer returns
  only of requests accepted after it.
* Returns come in request order, one 32-byte block each, and up to 64
  requests can be outstanding. Line rate at 128-byte rows holds while a
  request is returned within 756 core cycles (645 ns) of its acceptance
  (Torpoint-GRE specification, section 6.3).

4.3 Host
~~~~~~~~

The host side of the row stream must follow these rules.

* ``host_ready`` must leave a register and reach the block within half the
  core period (section 7), because it is used in the cycle in which it is
  high.
* The host side must discard a row whose last beat has not arrived when
  ``core_rst_n`` is asserted, since a core reset ends the stream where it
  stands.

4.4 AHB-Lite master and firmware
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AHB-Lite fabric and the firmware must follow these rules.

* The master must start no access whose address phase is sampled before the
  third ``hclk`` edge after ``hresetn`` rises (the fourth edge is safe in
  every case). An earlier access meets a slave still in reset, whose
  ``cfg_hreadyout`` is high, and ends with OKAY without taking effect.
* Only 32-bit accesses to the word addresses of registers are served. Any
  other access, and one to a core-domain register while the core domain is
  in reset, ends with a two-cycle ERROR response, which the fabric must pass
  to the master.
* Firmware sets LIFETIME in units of 1,024 core cycles (873.8 ns) to cover
  the MAC's pauses and the network's round trip. Until the lifetime after a
  core reset is settled (Torpoint-GRE specification, section 3.5), LIFETIME
  must stay at or below its reset value of 12 units where a core reset can
  occur while a response can still arrive for a read allocated with a larger
  value, that is within that value of the read's allocation, even when a port
  reset has already ended the read. A read keeps the L of its allocation, and
  a plane that stops stays down until the unit count has passed the deadline
  of every read that the stop ended (the count at its allocation plus that
  L), so lowering LIFETIME never ends the wait for a response already under
  way. A value written while a plane is stopped holds
  that plane down for its own L plus one unit even if it is lowered again
  before the plane comes up.
* Firmware that changes a key's descriptor waits for STATUS.sync before it
  reuses or frees the memory that the old descriptor named.
* A read handed to plane N waits for plane N, and rows retire in index order.
  A reset of ``port_rst_n_N`` during traffic therefore stops the host stream
  at the first row that was handed to plane N and not yet taken by it, until
  plane N is up again (its handshakes and L plus one unit). Firmware that
  takes a plane out of service without this stall clears its bit of the plane
  enable mask and waits longer than L plus one unit before the reset. By then
  every read handed to the plane has been taken by it, and the reads still
  outstanding at the reset complete with the error flag.
* ``cfg_irq`` is a level, high while a key-cache miss waits and the interrupt
  is enabled.

5 Hand-off views
----------------

Each level is handed over as the views listed in the following table, which
``make views`` writes into ``build/views/LEVEL/`` from the level's final
routed database, the sign-off run's extraction and the committed constraints.
``LEVEL`` stands for ``gre_port`` and ``torpoint_gre``. The partition's views
come from its layout r17, which layout r49 places as layout r39 did, and its
SPEF from its own sign-off run on that layout.

======================  ==============  ======================  ============================================
File                    Corner or mode  Source                  Use
======================  ==============  ======================  ============================================
``LEVEL.gds``           (all)           layout r49              layout of the level, the top's with the
                                                                partitions in place and the SRAMs as empty
                                                                cells
``LEVEL.lef``           (all)           layout r49              abstract for placement and routing in the
                                                                parent
``LEVEL_slow.lib``      SS, 0.63 V,     layout r49              timing model (an estimate at the top, since
                        100 C                                   the SRAMs have a typical view only)
``LEVEL_typical.lib``   TT              layout r49              timing model
``LEVEL_fast.lib``      FF              layout r49              timing model for hold in the parent (an
                                                                estimate at the top, as above)
``LEVEL.v``             (all)           layout r49              routed netlist without fill, taps and
                                                                decaps, for timing and simulation
``LEVEL_physical.v``    (all)           layout r49              routed netlist of every cell with its supply
                                                                connections, for LVS and power
``LEVEL_slow.spef``     SS              sign-off of layout r49  parasitics for timing, also flat across the
                                                                hierarchy with ``read_spef -path``
``LEVEL_typical.spef``  TT              as above                as above
``LEVEL_fast.spef``     FF              as above                as above
``LEVEL.sdc``           ``func``        layout r49              functional constraints, in ps and fF
``LEVEL_shift.sdc``     ``shift``       layout r49              scan shift constraints, in ps and fF
======================  ==============  ======================  ============================================

Each Liberty model is written in a session of its own with only that
corner's libraries loaded, from the level's own extraction of the final
database and from its functional SDC without the ``set_driving_cell`` lines,
which would count into every arc. The top reads every partition instance
through the partition's model of the same corner. The SRAMs have one typical
Liberty view, which serves every corner, so the top's slow and fast models
are estimates on every path through an SRAM pin. The partition's models are
the ones that the top's layout and sign-off read.

The kit has one set of RC rules, so the three SPEF files of a level hold the
same extraction. The SDC files source the sign-off command's SDC helper
(``/opt/signoff/sdc.tcl``), which sets the port budgets from the mean clock
arrival at the port registers.

The partition's LEF closes every layer from M1 to M6 over the partition, but
for the reserved M6 region, which it leaves open for the top's buses. It
does not obstruct M7 or above. The top's LEF closes M1 to M9 over the whole
block, with its signal pins on the die edge and its supply pins on M9.

6 Pins
------

The pins of the partition are listed in the following table with their side
and metal (partition layout r17). Every partition pin lies on its
edge, and ``u_port0`` to ``u_port7`` are placed as drawn.

=====================================================  =============================  ======
Pins                                                   Side                           Layers
=====================================================  =============================  ======
``mac_tx_*``, ``mac_rx_*``                             north, x = 12.0 to 60.0 um     M3, M5
``port_clk``                                           north, x = 31.26 um            M3
``port_rst_n``                                         north, x = 49.55 um            M5
``req_*``, ``beat_*``, ``stat_*``                      south                          M3, M5
``core_clk``                                           south, x = 29.31 um            M3
``core_rst_n``                                         south, x = 42.54 um            M5
``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``  west                           M4
VDD, VSS                                               M6 straps, 8 of each           M6
=====================================================  =============================  ======

The south edge carries 1,179 signal pins besides ``core_clk`` and
``core_rst_n`` (``req_`` 133, ``beat_`` 1,042, ``stat_`` 4). The pin placer places the
pins of both levels within their regions anew in each layout, so their
positions along the edges differ from those of layouts r15 and r47, and the
chip must take them from the LEF of layout r49. The pins of the block are
listed in the following table (layout r49). Each group keeps the side and
region of layout r39, and each north pin takes the layer of the partition
pin below it.

=======================================================  ===============================  ==============================
Pins                                                     Side and place                   Layers
=======================================================  ===============================  ==============================
``macN_*``, ``port_clk_N``, ``port_rst_n_N``             north, above ``u_portN``         M3, M5 (clock M3, reset M5)
``host_data`` slice k (bits 128k+127:128k)               south, under the channel of      M5
                                                         reorder pair k
other ``host_*``                                         south, x = 280.6 to 296.4 um     M5
``core_clk``, ``core_rst_n``                             south, x = 288.35 and 286.38 um  M5
``dma_*``                                                south, x = 18.3 to 88.5 um       M5
``cmd_*``, ``cfg_*``, ``hclk``, ``hresetn``, ``scan_*``  west                             M4
VDD, VSS                                                 the M9 mesh, 53 shapes of each   M9
=======================================================  ===============================  ==============================

7 Timing at the boundaries
--------------------------

The budgets at the ports are listed in the following table, as the time that
the neighbour may spend outside the level, in the constraints of both modes.
Every budget has a minimum delay of zero outside.

=================================  =========  ====================  ==================
Ports                              Level      Clock                 Outside the level
=================================  =========  ====================  ==================
``macN_tx_*``, ``macN_rx_*``       top        port_clk_N            40% (512 ps)
``cmd_*``, ``dma_*``, ``host_*``   top        core_clk              50% (426.7 ps)
``cfg_*``                          top        hclk                  55% (1,375 ps)
``scan_in``, ``scan_out``          top        its chain's clock     50% of that period
``mac_tx_*``, ``mac_rx_*``         partition  port_clk              45% (576 ps)
``req_*``, ``beat_*``, ``stat_*``  partition  core_clk              60% (512 ps)
every port, shift mode             both       scan_clk on its port  50% (5 ns)
=================================  =========  ====================  ==================

Every input is driven by a BUFx4_ASAP7_75t_R and every output loads 5 fF.
The partition's MAC budget is the MAC's 40% and 5% for the top's north
channel, and its core-side budget covers the top's register and the wire
across the row. The paths from ``scan_in`` and to ``scan_out`` are false in
the functional mode and timed in the shift mode. Each raw reset is bounded
to one period of its own clock, and the crossings between ``hclk`` and
``core_clk`` inside the top to one period of the destination clock.

A budget counts from the mean clock arrival at the registers of its clock,
not from the clock port, and the port registers must arrive within 5% of the
period of that mean. In the top's sign-off of layout r49 the means are
408.9, 303.0 and 243.9 ps for ``core_clk`` and 157.1, 120.0 and 99.5 ps for
``hclk`` at SS, TT and FF. In the partition's sign-off of layout r17 they are
177.2, 128.7 and 101.9 ps for ``core_clk`` and 140.8, 103.1 and 82.1 ps for
``port_clk``, counted from its pins. The neighbours' clocks must be aligned
to these arrivals. Note that the MAC port registers lie inside the
partitions, so the top's sign-off, which sees each partition as its timing
view, counts the ``macN_`` budgets from the ``port_clk_N`` edge at the port.
Flat timing of layout r49 counts them from the registers' mean arrival, 155.0
to 155.4, 112.3 to 112.6 and 89.8 to 90.0 ps after the port at SS, TT and FF,
as the constraints intend, and meets them (setup +189.9 ps at SS on
``macN_tx_ready``).

Inside the block, ``cmd_valid`` and the command fields, ``dma_rsp_valid`` and
``dma_rsp_data`` go into registers beside their pins, and every ``host_``
output leaves a register that drives only its pin. ``cmd_ready``,
``dma_req_valid``, ``dma_rsp_ready`` and ``host_valid`` leave registers and
pass one AND with the reset of their pin synchronizer. ``host_ready`` is the
exception. It cannot be registered, since the host stream's valid/ready rule
allows no ready latency, and it meets one AND-OR in front of each of the 32
clock gates of the output register, spread under the whole reorder row. Its
paths set the block's worst setup slack at SS, TT and FF (+12.8, +126.6 and
+175.8 ps in the top's sign-off of layout r49), so the host side must drive
it from a register with no more than half the period spent outside.

8 Hold margins at the boundaries
--------------------------------

The worst hold slack at the boundaries of layout r49 is listed in the
following table, in ps at SS, TT and FF. A positive slack is time in hand
against the zero minimum delays of section 7. An input may change that much
before the mean clock arrival of its registers, and a neighbour's capturing
register may see its clock that much after that mean, less its own hold
time. Every figure comes from a flat timing session of both final netlists
with their extracted parasitics (each partition's read at its instance path)
and the functional constraints (``scripts/boundary_timing.tcl``).

===========================  ================================================  =====================
Boundary                     Paths                                             SS / TT / FF (ps)
===========================  ================================================  =====================
top inputs, core_clk         ``cmd_*``, ``dma_req_ready``, ``dma_rsp_*``,      72.2 / 47.7 / 27.6
                             ``host_ready`` into registers
top outputs, core_clk        ``cmd_ready``, ``dma_req_*``, ``dma_rsp_ready``,  96.1 / 62.3 / 43.0
                             ``host_*``
top inputs, hclk             ``cfg_*``                                         146.5 / 95.7 / 64.6
top outputs, hclk            ``cfg_hreadyout``, ``cfg_hrdata``,                139.4 / 91.2 / 62.8
                             ``cfg_hresp``, ``cfg_irq``
top and partition inputs,    ``macN_rx_*``, ``macN_tx_ready`` into the         221.7 / 147.6 / 101.5
port_clk_N                   partition's registers
top and partition outputs,   ``macN_tx_*`` from the partition's registers      138.6 / 88.9 / 61.0
port_clk_N
partition inputs, core_clk   ``req_*``, ``beat_grant`` from the plane links    145.9 / 88.7 / 55.3
                             and the arbiter
partition outputs, core_clk  ``req_ready``, ``beat_*``, ``stat_*`` into the    88.0 / 49.8 / 27.4
                             merge and the plane links
===========================  ================================================  =====================

The tightest boundary is the partitions' core-side outputs at FF, 27.4 ps
from a beat word of ``u_port1`` into the merge, and the top's core-side
inputs follow at 27.6 ps on ``dma_rsp_data``. Over the eight partitions the
worst core-side input slack at SS ranges from 145.9 ps (``u_port7``) to
196.3 ps (``u_port4``), and the worst output slack from 88.0 ps
(``u_port1``) to 123.8 ps (``u_port0``). The worst hold slack of the whole
hierarchy, 24.5, 14.1 and 6.7 ps at SS, TT and FF, lies inside the top, away
from every boundary, and the top's sign-off gives the same three figures in
both modes. The scan ports' paths of the shift mode therefore have at least
that slack. They were not measured apart on layout r49.

9 Power
-------

The block has one supply pair, VDD and VSS. The power grid of both levels is
listed in the following table, by layer.

======  =========================================  ===========================================
Layer   gre_port                                   torpoint_gre
======  =========================================  ===========================================
M1, M2  rails, 0.54 um pitch                       rails, 0.54 um pitch
M5      straps 0.12 um wide, 2.7 um pitch          straps 0.12 um wide, 2.7 um pitch
M6      strap pairs 0.288 um wide every 10.8 um    strap pairs 0.288 um wide at a 10.807 um
        north of the reserved region and one pair  pitch, where the partitions leave M6 free
        in its gap, which are the supply pins
M7      none                                       strap pairs 0.544 um wide at a 7.2 um
                                                   pitch over the whole die
M8, M9  none                                       strap pairs 1.6 um wide at a 10.8 um pitch;
                                                   the M9 straps are the block's supply pins
======  =========================================  ===========================================

The top's M7 straps are joined to each partition's M6 pins, and the SRAMs'
M4 supply pins to the top's M5 straps. M8 and M9 carry supply only. The chip
connects to the M9 mesh.

The static IR drop limit of 3% per rail is shared between the levels, since
their drops add. The partition is allowed 0.75% and the top 2.25%. The drops
measured in sign-off, each with ideal supplies at the level's own supply
pins, are listed in the following table as shares of the 0.7 V supply at TT.
Both rows come from the sign-off runs of layouts r17 and r49.

============  ======================  ===================  ================  ================  =====
Level         Run                     Power                VDD               VSS               Limit
============  ======================  ===================  ================  ================  =====
gre_port      sign-off of r17         4.90 mW              0.284% (1.98 mV)  0.282% (1.97 mV)  0.75%
torpoint_gre  sign-off of r49         201.8 mW (estimate)  0.951% (6.65 mV)  0.851% (5.96 mV)  2.25%
both levels   sum of the two                               1.23%             1.13%             3%
============  ======================  ===================  ================  ================  =====

Both runs take the activity of the bench's workload run at TT. The top's
figure is an estimate, because the SRAMs have a typical-only Liberty view and
an abstract power figure. The top's analysis counts each SRAM at its Liberty
power (3.3 mW, 69.2 mW in all) and again at the specification's 3.5 mW
(256x128) and 2 mW (the smaller ones, 66 mW in all), so it errs high, and it
counts each partition at the 4.90 mW of its own run. The top's worst drop
lies at the index SRAM ``u_index_fetch.g_sram[0]`` and the partition's at
a ``core_clk`` leaf buffer.

10 Scan
-------

The block has 57 scan chains, none of which crosses a clock domain, so no
lockup latch is needed. They are listed in the following table, with their
lengths in layouts r49 and r17 (88,465 scan flops, partitions included).

==========  ===========  ==========  ==========  ========  ===================================
Chains      Level        Clock       Flops       Inverted  Partition pins
==========  ===========  ==========  ==========  ========  ===================================
6N          ``u_portN``  core_clk    1,540       no        ``scan_in[0]``, ``scan_out[0]``
6N+1 to     ``u_portN``  core_clk    1,539 each  yes       ``scan_in[3:1]``, ``scan_out[3:1]``
6N+3
6N+4        ``u_portN``  port_clk_N  1,303       yes       ``scan_in[4]``, ``scan_out[4]``
6N+5        ``u_portN``  port_clk_N  1,302       no        ``scan_in[5]``, ``scan_out[5]``
48 to 54    top          core_clk    2,286 each  no        (none)
55          top          core_clk    2,285       yes       (none)
56          top          hclk        82          no        (none)
==========  ===========  ==========  ==========  ========  ===================================

Chain k enters at ``scan_in[k]`` and leaves at ``scan_out[k]``, both on the
west edge. On an inverted chain a bit leaves ``scan_out`` as the complement
of the bit shifted in. Each partition's chains pass through its six scan
pins on its own west edge, with no top flop between them and the block's
ports. A full load takes 2,286 shift cycles (22.9 us at 100 MHz). Shift runs
with ``scan_en`` and ``scan_mode`` at 1 and ``scan_clk`` on every clock port.
``scan_out`` carries the last flop of its chain in both modes and has no
function in the functional mode. The project's scan shift check on the final
netlists of layouts r49 and r17 moved a pattern through all 57 chains with
no bit wrong.

11 Routing resources
--------------------

The partition routes M2 to M6 and the top M2 to M7, and M8 and M9 carry
supply only. The top keeps two bands of the partition's horizontal M6 tracks
for its beat chains, which run east to west along the south part of the
partition row, next to the merge band. The bands are listed in the
following table, in um above the partition's south edge (partition layout
r17).

=====================  ======  ======  ===============
Region                 From    To      M6
=====================  ======  ======  ===============
lower reserved band    0       18.495  open to the top
partition supply pair  18.495  20.095  obstructed
upper reserved band    20.095  38.59   open to the top
rest of the partition  38.59   110.97  obstructed
=====================  ======  ======  ===============

The two bands hold 36.99 um, 577 of the partition's 1,733 M6 tracks. The
supply pair in the gap between them keeps the drop of the partition's south
third within its 0.75%. The top's own M6 supply straps cross each partition
in four pairs, centred 4.64, 15.45, 26.26 and 37.06 um above its south edge
(layout r49, as in r39), and with their spacing take about 55 of the 577
tracks. The partition's abstract obstructs M1 to M5 over its whole outline
and nothing on M7 or above, so M7 over the partitions belongs to the top,
less the M7 supply pairs of section 9.
