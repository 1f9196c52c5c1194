=====================================
HDR Deinterleaver Integration Notes
=====================================

1 Design
========

The HDR deinterleaver (``hdr_deinterleaver``) is handed to the chip as one
flat hard block on ASAP7 without SLVT cells. It measures 458.298 x
287.820 um, contains 25 SRAM macros, and runs ``clk_core`` at 1.1 GHz and
``clk_ingress`` at 700 MHz, asynchronous to each other. Ingress ports are
on the west edge and egress ports on the east edge. The HDR Deinterleaver
Interface gives the ports and their protocol, and the HDR Deinterleaver
Specification gives the function, the floorplan and the power grid.

Release 1.2 is release 1.1 with ECO 1, which adds the COUNTER_MODE
register and clear-on-read status packets. Its layout is release 1.1's
with the ECO's cells added (ECO run 17, release run 18), and its final DEF
and netlist are ``c240ab84ac2b`` and ``34d1057050a3``. Release 1.1's
layout (layout run 15, release run 16) was built from the RTL frozen at
commit 54b7d4e, with the final DEF ``64942a57f184`` and netlist
``44e4e7e832b7`` (first twelve digits of their MD5 digests). Sections 2 to
10 give release 1.1's figures, section 11 gives what release 1.2
changes, section 12 gives the spare cells of release 1.3 (spare run
19, release run 20), whose final DEF is ``dfc6949cc323``, and section 13
gives release 1.4, the release, which is laid out anew (layout run 21,
release run 22). Every figure below names the run that made it.

2 Views
=======

2.1 Files
---------

The following table lists the views of the block. Paths without a folder
are in ``build/flow/final``.

================================================  ==================================================
View                                              Contents
================================================  ==================================================
``hdr_deinterleaver.gds``                         layout, macros as empty cells of their LEF
``hdr_deinterleaver.def``                         placed and routed design
``hdr_deinterleaver.v``                           netlist without fillers
``hdr_deinterleaver.spef``                        extracted parasitics
``views/hdr_deinterleaver.lef``                   abstract, committed
``views/hdr_deinterleaver_SS.lib``                timing model at SS, likewise TT and FF, committed
``build/flow/views/hdr_deinterleaver_func.sdc``   standalone constraints of the ``func`` mode
``build/flow/views/hdr_deinterleaver_shift.sdc``  standalone constraints of the ``shift`` mode
``constraints/*.sdc``                             the block's own constraints of both modes
================================================  ==================================================

The netlist of run 16 instantiates LVT and RVT standard cells, 23
``fakeram7_256x256`` macros and 2 ``fakeram7_128x64`` macros. The abstract
and the timing models are built in ``build/flow/views`` and committed in
``views/``. The committed copies are those of run 15, and sign-off's
rebuilt check holds them equal to the ones it builds. The standalone
constraints are not committed.

Each timing model is written from the ECO database and the final
parasitics in a session of its own, with only its corner's libraries
loaded, because a model of the fast corner written with several corners
loaded takes the slow corner's delays. The functional constraints are read
without their input driving cell, so the top's own drivers count. There is
no model of the ``shift`` mode.

The block's own constraints source a file of the sign-off command and read
flow variables, so a top cannot read them as they stand. The two standalone
files are written instead, from the ECO database with each mode's
constraints loaded as the flow loads them after the clock tree. Each holds
the clocks, uncertainties, derates, drivers and loads, case analysis, port
delays and exceptions as plain SDC, with every exception under the reason
that the block's constraints give for it, and sources no other file.

2.2 Rebuilding the views
------------------------

``make handoff`` builds every view and then lists them with the
constraints. The following table gives the targets it runs.

=====================  ================================  ======================================
Target                 Script                            Products
=====================  ================================  ======================================
``final``              layout stages and GDS merge       GDS, DEF, netlist and SPEF
``views``              ``flow/views.tcl``, one session   timing models at SS, TT and FF, and
                       a corner                          the abstract with the TT model
``check-handoff-sdc``  ``flow/handoff_sdc.tcl``,         standalone constraints of both modes,
                       ``flow/check_handoff_sdc.tcl``    read back and compared
=====================  ================================  ======================================

A product is redone when the content of its inputs changes (its script,
the constraints, the flow settings or the database it reads). Note that
``final`` depends on the layout, so ``make handoff`` also reruns every
layout stage whose inputs have changed. Make writes the abstract and the
models to ``build/flow/views`` only. The copies in ``views/`` must be
updated from there, and sign-off fails while the two differ.

``make check-handoff-sdc`` reads each standalone file back against the
final netlist and parasitics. It fails on any warning that reading and
timing the file gives and on any object that is not found. It compares
the worst setup and hold slack at SS of the design and of every port (534
figures a mode) with those of the block's own constraints, once with the
clock reconvergence credit and once without it, to a tolerance of 0.1 ps.
It then requires every port to meet setup and hold at SS, and reads the
file again in a session with the FF libraries alone and the FF arrivals of
its table in the port delays, where every port must meet setup and hold
as well. ``make check-handoff-sdc-selftest`` gives the check three bad
copies of the functional file, with a misspelt pin name, a changed input
delay and a raised FF arrival, and requires it to fail on each.

3 Technology set-up
===================

The block is built on the ASAP7 platform of OpenROAD-flow-scripts
(``$FLOW_HOME/platforms/asap7``) with every SLVT cell removed.
``flow/setup_kit.tcl`` makes that kit in ``build/kit`` (``make kit``, run
by tclsh). It copies the platform file by file. A file that holds SLVT
cells only is left out, a file that mixes threshold flavours loses its SLVT
cells, and every other file is copied byte for byte. SLVT cells are those
whose names end in ``_ASAP7_75t_SL``. SLVT files are known by ``_SLVT_`` or
``_SL_`` in their names, or by a name that ends in ``_SL.v``.

The script then searches every LEF, Liberty, Verilog and GDS file of the
kit for an SLVT cell name and fails if one is left. It writes what it
removed to ``build/kit/slvt_removed.txt``. The kit is made again when the
script or the platform path changes.

The following table gives what the script removed in the kit that the
release run 12 used.

=====================  =====  =====================================================
Removed                Count  Items
=====================  =====  =====================================================
Files of SLVT only     29     SLVT cell GDS and LEF, 24 Liberty files (AO, OA,
                              SIMPLE, INVBUF, SEQ and four flip-flop sets, each at
                              SS, TT and FF) and 3 Verilog models (adders, clock
                              gate, latch)
Cells from mixed LEFs  13     ``DFFHQNH2V2X``, ``DFFHQNV2X`` and ``DFFHQNV4X`` in
                              sizes x1 to x3, and ``DFHV2X`` in sizes x1 to x4,
                              from 4 LEF files
=====================  =====  =====================================================

The layout reads the LVT and RVT libraries of the kit (INVBUF, SIMPLE, AO,
OA and SEQ) and the views of the two macros. A top that reads the block's
netlist needs the same libraries. The SLVT check of release run 12 found
no SLVT cell in the routed database.

4 Clocks
========

Each clock pin is on M5 on the north edge. The following table gives the
insertion delay of each pin at SS, TT and FF, which is the mean arrival of
its clock at the block's registers, counted from the edge at the clock pin.
Macros and clock gates are left out of the mean. Early and late give the
arrival at the reference register of the standalone ``func`` file, the one
nearest the mean at SS, whose arrivals its port delays hold
(``u_decoded_store.slot_busy[1]$_DFFE_PP_`` on ``clk_core`` and
``u_ingress_fifo.storage[11][54]$_DFFE_PP_`` on ``clk_ingress``).

===============  ======  ==============  ==========  =========
Clock pin        Corner  Insertion (ps)  Early (ps)  Late (ps)
===============  ======  ==============  ==========  =========
``clk_core``     SS      390.5           363.1       417.8
``clk_core``     TT      304.8           283.7       325.9
``clk_core``     FF      255.6           238.1       273.0
``clk_ingress``  SS      104.9           95.4        114.2
``clk_ingress``  TT      76.8            70.1        83.5
``clk_ingress``  FF      61.9            56.7        67.1
===============  ======  ==============  ==========  =========

The figures come from ``make clock-insertion`` on the ECO database and
parasitics of run 15, one timing session a corner with that corner's
libraries alone and the functional constraints read as after the clock
tree. The standalone ``func`` file, written from the same database, gives
the same SS and FF arrivals at its reference registers. The TT timing model
gives no mean arrival, only the earliest and the latest clock path of each
pin against the input slew (``min_clock_tree_path`` and
``max_clock_tree_path``). All figures assume the ``BUFx4_ASAP7_75t_R``
driver that the constraints set on each clock pin. Release 1.0 (run 11)
had 516.9, 392.9 and 322.3 ps on ``clk_core``, and run 13 (the tree
before the fixes of run 15) 386.6, 301.6 and 252.9 ps.

The sign-off command reads the same registers in the same way but
extracts the layout itself, and gives 401.4 ps of mean insertion at SS
(387.6 to 418.2 ps), 314.9 ps at TT, 265.1 ps at FF and 30.6 ps of skew
for release 1.1. Its extraction puts 3.8% more capacitance on the 40 trunk
nets and spreads resistance and capacitance differently along them, which
accounts for the whole difference of 10.9 ps (run 17, section 5.1). The
top should budget ``clk_core`` with the sign-off figures, since the port
budgets are measured against them and a top extracted with the same tool
will see them. The flow's figures above, which place the standalone
files' reference registers, are about 11 ps early on the trunk.

The top's clock tree must clock the registers that face the block's ports
later than the block's clock pin by the insertion delay, so that they are
balanced with the block's registers. A top tree builder is given each
clock pin as a sink with that delay at the corner where it balances. The
block's own trees are described in the HDR Deinterleaver Specification,
section 9.4.

5 Port timing
=============

5.1 Budgets
-----------

Each port budget is the share of the clock period taken outside the block,
counted from the mean clock arrival at the registers that face the port.
The following table gives the budgets that
``constraints/hdr_deinterleaver_common.sdc`` sets. The minimum delay outside
the block is zero on every timed port, so the block meets hold against a
top register clocked at the mean arrival with no logic in between.

==============  ===============  ======  ==========  ==========  ==================================
Interface       Clock            Budget  ``func``    ``shift``   Ports
==============  ===============  ======  ==========  ==========  ==================================
Ingress         ``clk_ingress``  45%     642.6 ps    4,500 ps    ``ingress_valid``,
                                                                 ``ingress_pixels``,
                                                                 ``ingress_tag``, ``ingress_ready``
Egress          ``clk_core``     65%     590.9 ps    6,500 ps    ``egress_valid``,
                                                                 ``egress_ready``,
                                                                 ``egress_pixels``, ``egress_tag``
Scan, core      ``clk_core``     30%     272.7 ps    3,000 ps    ``scan_in[14:0]``,
                                                                 ``scan_out[14:0]``
Scan, ingress   ``clk_ingress``  30%     428.4 ps    3,000 ps    ``scan_in[15]``, ``scan_out[15]``
Resets          none             none    none        none        ``rst_core_n``, ``rst_ingress_n``
                                                                 (section 5.3)
Scan enable     none             none    none        none        ``scan_en``, held low in ``func``
                                                                 and high in ``shift``
==============  ===============  ======  ==========  ==========  ==================================

5.2 Standalone constraints
--------------------------

The port delays of the standalone files count from the clock edge at the
block's clock pins. Each holds the SS arrival of its clock at the register
nearest the mean (section 4), which each file names with its arrivals at SS
and FF above the port delays. The following table gives how each delay is
formed from the budget ``B`` of section 5.1.

=========  =================  ==================
Direction  Maximum delay      Minimum delay
=========  =================  ==================
Input      ``B`` + late       early
Output     ``B`` - early      \- late
=========  =================  ==================

To time the ports at FF, the top replaces the SS arrivals in the delays by
the FF ones, and at TT by the TT ones of section 4. The following table
gives the delays that follow for the ``func`` mode, in ps, from the
budgets of section 5.1 (590.85 ps on egress, 642.6 ps on ingress) and the
arrivals of run 15. The SS column equals the standalone file.

=================  ======  ===========  ===========  ===========  ===========
Interface          Corner  Input, max   Input, min   Output, max  Output, min
=================  ======  ===========  ===========  ===========  ===========
Egress             SS      1,008.6      363.1        227.7        -417.8
Egress             TT      916.8        283.7        307.2        -325.9
Egress             FF      863.9        238.1        352.8        -273.0
Ingress            SS      756.8        95.4         547.2        -114.2
Ingress            TT      726.1        70.1         572.5        -83.5
Ingress            FF      709.7        56.7         585.9        -67.1
=================  ======  ===========  ===========  ===========  ===========

Paths to the outputs lose the clock reconvergence credit that the block's
own constraints take between the launching register and the register
nearest the mean, because a port delay given as a number shares no clock
path with the launching register. So does a top register that captures an
output, since it shares with the block's registers only the clock path
above the block's clock pin. The layout's ECO stage therefore repairs the
outputs with their delays counted from the clock pin, as in these files,
and every port meets setup and hold at SS and at FF. The following table
gives the figures of ``make check-handoff-sdc`` on layout run 15.

=================================================  ===================  ==================
Figure                                             Block's constraints  Standalone file
=================================================  ===================  ==================
Worst port setup at SS, ``func``                   +40.9 ps             +16.3 ps
(``egress_pixels[16]``)
Worst port hold at SS, both modes                  +44.1 ps             +19.5 ps
(``egress_pixels[65]``)
Worst port setup at FF, ``func``                   not judged           +126.3 ps
(``egress_pixels[97]``)
Worst port hold at FF, both modes                  not judged           +5.2 ps
(``egress_pixels[65]``)
Worst setup, ``shift``, from ``rst_core_n``        +414.8 ps            +414.8 ps
Largest loss of the credit, at                     none                 24.6 ps
``egress_pixels[101]``
Worst setup and hold without the credit, ``func``  -13.2 ps, -24.0 ps   -13.2 ps, -24.0 ps
Largest difference without the credit              reference            under 0.001 ps
=================================================  ===================  ==================

Without the credit the block itself shows negative setup and hold slack,
so every timing of the block, standalone or at the top, must remove the
clock reconvergence pessimism.

5.3 Use at the top
------------------

A top that times the block's netlist flat must keep every exception of the
mode's standalone file, with the block's instance path in front of each pin
and cell name, and the macros' derate of section 10. The port delays stand
for the top's side of each path. A flat top times its own paths in their
place, and the port delays serve to time the block alone against its
budgets.

A top that uses the timing models times the block at its pins. The models
leave out the exceptions that name a ``-through`` or ``-to`` point (the
bounded crossings and the reset ports), so they time those paths more
tightly than the block's constraints do. Such a top must still treat
``rst_core_n`` and ``rst_ingress_n`` as asynchronous. Their paths get no
hold check and must reach the first synchronizer stage within 909 ps of the
clock edge, counted without clock latency. The ``shift`` mode has no model
and is timed on the netlist with its standalone file.

6 Resets
========

Each reset port is an asynchronous, active-low request that is synchronized
inside the block in its own domain, so the top's reset controller needs no
clock relation with the block beyond the bound of section 5.3. The
following table gives the shortest request at power-on and after it.

=================  ===============  ===================================  ================
Port               Domain           Held low at power-on                 Later request
=================  ===============  ===================================  ================
``rst_core_n``     ``clk_core``     32 core cycles (29.1 ns)             1 core cycle
``rst_ingress_n``  ``clk_ingress``  32 ingress cycles (45.7 ns) once     1 ingress cycle
                                    ``clk_ingress`` runs
=================  ===============  ===================================  ================

At power-on the flip-flops of the reset sequence start at any value, and
the longer request lets a handshake left half done run out. ``clk_ingress``
may start after ``clk_core``. While ``rst_ingress_n`` is low the core
resets without it, so ``rst_core_n`` may rise before ``clk_ingress``
starts. The egress outputs have no meaning until ``rst_core_n`` has been
low for 3 core cycles, and the receiver must ignore them until then.

Each domain can also be reset alone. A core reset first stops the ingress
side and then clears the core, and ``clk_ingress`` must run during it
unless ``rst_ingress_n`` is low too. An ingress reset cuts the row in
progress and keeps the core's state. Either reset empties the FIFO. The
HDR Deinterleaver Specification, section 6.3, gives the sequence, and the
HDR Deinterleaver Interface, section 6, gives what each reset does at the
ports.

7 Scan
======

The block is full scan with 16 chains. Chains 0 to 14 are clocked by
``clk_core`` and chain 15 by ``clk_ingress``, and no chain mixes clocks.
To shift, ``scan_en`` is held high and both clock ports are pulsed at
100 MHz, because each chain shifts on its own clock. The clock gates pass
the clock while ``scan_en`` is high. The ``shift`` constraints time the
shift at 10 ns on both clocks with the tester budgets of section 5.1. The
scan inputs are on the south edge and the scan outputs on the north edge,
on M5, as the HDR Deinterleaver Specification, section 9.2, gives.

The following table gives the chains of release run 16 as the scan shift
check traced them, 28,309 scan flops in all. Whole clock leaves go to a
chain, so the lengths differ. The longest chain takes 1,828 shift cycles
(18.3 us at 100 MHz) to load. An inverting chain delivers at ``scan_out``
the complement of the bits that entered at ``scan_in``. The scan check of
run 16 shifted all 16 chains.

=========  =====  ==========
Chain      Flops  Inverting
=========  =====  ==========
0          1,817  yes
1          1,812  no
2          1,818  no
3          1,819  yes
4          1,813  yes
5          1,822  no
6          1,814  no
7          1,818  no
8          1,818  no
9          1,812  no
10         1,823  yes
11         1,811  yes
12         1,812  no
13         1,828  no
14         1,810  no
15         1,062  no
=========  =====  ==========

8 Power
=======

The block has one supply, ``VDD`` and ``VSS``, with its pins on M9. Its
grid runs from M1 to M9 as the HDR Deinterleaver Specification, section
9.3, gives. The sign-off limit of static IR drop is 2% on each rail.
The sign-off of run 16 fed each supply over the block's M9 pins, so its figures
cover the block's grid alone. The drop of the top's grid up to those pins
adds to the block's, so the two together must stay within 2%, and the top
must keep its own drop at the pins within the rest. The following table
gives the figures.

=============================  ===============================================  ===========
Figure                         Value                                            Source
=============================  ===============================================  ===========
Supply pins                    21 ``VDD`` and 21 ``VSS`` straps on M9, 1.6 um   abstract,
                               wide at 21.6 um pitch, across the core height    run 11
Static IR drop limit           2% on each rail, block and top together          sign-off
                                                                                limits
IR drop in the block           1.26% on ``VDD``, 1.40% on ``VSS`` (estimate)    run 16
Left to the top                0.74% on ``VDD``, 0.60% on ``VSS``               run 16
Power on the workload, TT      177.2 mW (estimate)                              run 16
=============================  ===============================================  ===========

9 Routing and keep-outs
=======================

Signals and clock trees are routed on M2 to M7 (HDR Deinterleaver
Specification, section 9.5), and release run 12 found no net above M7.
The following table gives the use of each layer and the pins on it, as the
abstract of run 13 shows them.

=====  =============================================  ==================================================
Layer  Use in the block                               Pins
=====  =============================================  ==================================================
M1     cell rails and cell pins                       none
M2     signals and clock trees                        none
M3     signals and clock trees                        none
M4     signals and clock trees                        233, ingress on the west edge and egress on the
                                                      east edge
M5     signals, clock trees and power straps          37, clocks, resets, ``scan_en``, ``scan_in`` and
                                                      ``scan_out`` on the north and south edges
M6     signals, clock trees and power straps          none
M7     signals, clock trees and power connection      none
M8     power mesh                                     none
M9     power mesh                                     ``VDD`` and ``VSS``
=====  =============================================  ==================================================

The top must not route signals over the block on M2 to M7, where the
block's own wiring lies. The abstract obstructs more than that. Its
obstructions cover the whole outline on every metal from M1 to M9 and on
the threshold-voltage layers (LVTN, LVTP, RVTN and RVTP), so a router that
reads it takes no wire across the block on any layer and reaches the block
at its pins only. A top signal between the west and the east of the chip
must therefore pass around the block, and the top's power grid connects to
the block at its M9 pins.

10 Estimates
============

The SRAM macros (``fakeram7_256x256`` and ``fakeram7_128x64``) have a
timing view at the typical corner only, which the flow uses at SS and FF as
well. The constraints therefore derate the macros' cell delays by 10%
(0.90 early, 1.10 late), where the standard cells get 5%. The power of
the macros is not measured either. The sign-off limits set it to 3.0 mW for
each ``fakeram7_256x256`` and 1.0 mW for each ``fakeram7_128x64``. The
following table gives the figures that rest on the macro views and are
estimates.

===========================  ==============================================  ===
Figure                       Value                                           Run
===========================  ==============================================  ===
Timing at the macros         worst hold +3.7 ps at FF, from                  12
                             ``u_pool.column_write_data[1][90]`` to a pool
                             macro's ``wd_in[90]``; in run 16 the worst
                             hold (+8.7 ps) is no longer at a macro
Power on the workload, TT    177.2 mW                                        16
Static IR drop               1.26% on ``VDD``, 1.40% on ``VSS``              16
===========================  ==============================================  ===

No path from an input port or to an output port starts or ends at a macro,
as a timing run on the final netlist of run 11 found, and the insertion delays
leave the macros out. The port timing and the insertion delays therefore
do not rest on the macro views.

11 Release 1.2
==============

11.1 COUNTER_MODE
-----------------

Release 1.2 adds register 0x02, COUNTER_MODE. Its bit 0 (``clear_on_read``,
reset 0) makes each status packet clear the event counters that it reports,
in the cycle in which each beat is loaded, so firmware reads counts since
the last packet without a CONTROL clear and loses no event in between. The
mode is taken with each request and holds for both beats of a packet. A
write with a data bit above bit 0 set is a configuration error. A core
reset returns the mode to 0, and an ingress reset alone keeps it. With the
mode at 0 the block behaves as release 1.1, except that a write to 0x02 is
a register write. The HDR Deinterleaver Interface, sections 3 to 6, gives
every rule.

11.2 Layout
-----------

The ECO added 605 cells and removed 388 gates in release 1.1's routed
block (run 17). Ports, pins and their order, the outline, the power grid,
the placement of every other cell, the clock tree and the wires on M8 and
M9 are unchanged, as sign-off's frozen check confirms. The ECO's views are
in ``views/eco1/``, written by ``make eco1-views``, and ``make handoff``
builds them with the standalone constraints.

The following table gives the figures of release 1.2 that differ from
release 1.1's, from release run 18 on the layout of run 17.

==================================================  ==================  ==================
Figure                                              Release 1.1         Release 1.2
==================================================  ==================  ==================
``clk_core`` insertion SS, TT, FF (flow)            390.5, 304.8,       391.3, 305.4,
                                                    255.6 ps            256.1 ps
``clk_core`` early and late at the reference, SS    363.1, 417.8 ps     363.8, 418.5 ps
``clk_ingress`` insertion SS, FF                    104.9, 61.9 ps      105.0, 61.9 ps
Sign-off ``clock_latency_ns``, ``clock_skew_ns``    0.401, 0.0306       0.403, 0.0305
Worst port setup at SS, standalone file             +16.3 ps            +16.4 ps
Worst port hold at FF, standalone file              +5.2 ps             +4.9 ps
Sign-off setup at SS, hold at FF                    +22.7, +8.7 ps      +20.8, +8.9 ps
Power on the workload, TT (estimate)                177.18 mW           177.24 mW
IR drop, worst rail (estimate)                      1.40%               1.40%
==================================================  ==================  ==================

The reference registers of the standalone ``func`` file of release 1.2 are
``u_decoded_store.up_index[1][3]$_DFFE_PP_`` on ``clk_core`` and
``u_ingress_fifo.ready_register$_DFF_P_`` on ``clk_ingress``, the ones
nearest the mean at SS on the ECO's layout.

Registers of the scan chains: chain 10 holds the five new flops, so it
has 1,828 flops in release 1.2. Every other chain keeps its length.


12 Release 1.3
==============

12.1 Spare groups
-----------------

Release 1.3 is release 1.2 with 191 spare cell groups in free sites of its
routed block, so that a later small change can be made in the metal and
via layers alone. The function, the ports, the pins, the outline, the
placement of every other cell, the clock tree and every other net's wiring
are release 1.2's, as the sign-off's frozen check confirms (run 20). Each
group holds two ``INVx2``, a ``BUFx4``, two ``NAND2x1``, two ``NOR2x1``, an
``AND2x2``, an ``OR2x2``, an ``XOR2x1``, an ``AO22x1``, an ``OAI21x1``, two
``SDFHx1`` and a ``TIELOx1``, all LVT. Every input of a spare, the flops'
clock and scan pins included, is tied low by its group's tie cell, and
every output is open. Spare flops are on neither the clock tree nor the
scan chains, so the scan chains of release 1.2 stand unchanged
(section 7). The HDR Deinterleaver Specification, section 12, gives the
grid, the capacity and the stage.

12.2 Inventory
--------------

``make spares-eco-stage`` writes ``build/spares/flow/eco/inventory.csv``,
one line a group. The following table gives its columns.

====================  ==================================================
Column                Content
====================  ==================================================
``group``             group name, ``spare_`` strip ``_c``\ column
                      ``_r``\ row, or ``_a``\ n for an added group
``strip``             ``west``, ``enc``, ``pool``, ``dec`` or ``egr``
``x_um``, ``y_um``    centre of the group's cells
``tie_cell``          the group's ``TIELOx1``
``tie_net``           the net that ties the group's inputs
``cells``             the group's 15 cells
``leaf_net``          the nearest ``clk_core`` leaf net that passes no
                      clock gate on its way from the port
``leaf_distance_um``  Manhattan distance from the centre to the nearest
                      register on that net
====================  ==================================================

A spare flop used by a later change joins that leaf net, or the clock gate
of the registers whose logic it extends, because a gated leaf would stop
it while the gate is off. Joining a scan chain lengthens the chain and
flips its inversion parity, since SDFH has only a ``QN`` output.

12.3 Figures
------------

The views of release 1.3 are in ``views/spares/``, written by ``make
spares-views``, and ``make handoff`` builds them with the standalone
constraints. The following table gives the figures of release 1.3 against
release 1.2's, from release run 20 on the spare database whose final DEF
has the digest ``dfc6949cc323`` (netlist ``f405513488d0``).

==================================================  ==================  ==================
Figure                                              Release 1.2         Release 1.3
==================================================  ==================  ==================
Cells added, moved, removed, resized                --                  2,865, 0, 0, 0
Nets rerouted                                       --                  191, the tie nets
Sign-off ``clock_latency_ns``, ``clock_skew_ns``    0.403, 0.0305       0.403, 0.0305
Sign-off setup at SS, hold at FF                    +20.8, +8.9 ps      +21.7, +8.9 ps
Power on the workload, TT (estimate)                177.24 mW           177.24 mW
Spares' leakage at TT (estimate)                    --                  3.9 uW
IR drop, worst rail (estimate)                      1.40%               1.40%
==================================================  ==================  ==================

The setup and hold figures at the block's ports rest on a reference
register that the sign-off picks as the one whose arrival lies nearest
the mean of all ``clk_core`` sinks. About 300 sinks lie within 0.05 ps of
the mean and their late arrivals span 3 to 4 ps, so a femtosecond change
of the layout can move every ``clk_core`` port figure by that much with
no change to the port paths' own cells and wires (run 19, section 4.1).
A top should keep that much margin on the block's port budgets.

13 Release 1.4
==============

13.1 Change
-----------

Release 1.4 is the RTL in ``rtl/`` laid out anew. The RTL holds ECO 1 and
four repairs (HDR Deinterleaver Specification, sections 2.2, 2.5 and 6.3,
and HDR Deinterleaver Interface, section 2.2). The floorplan, pins, power
grid and clock structure are those of sections 2 to 10, and the ports and
their protocol are unchanged. Release 1.4 carries no spare cells, so a
change to it needs new base layers. A top that integrated release 1.3
sees the following differences:

- After reset requests that overlap, ``ingress_ready`` stays low until the
  flush of the last request is over, and rises within 16 ingress cycles of
  the release of the last reset port (Interface, section 6.3).
- ``frame_error`` of a frame is cleared when a row of line 0 of the frame
  two apart starts, so a drop ahead of the L row of line 0 is kept.
- The layout, its clock tree, its scan chains and so its figures are new.

13.2 Figures
------------

The views of release 1.4 are in ``views/``, written by ``make views``, and
``make handoff`` builds them with the standalone constraints. The
following table gives the figures of release 1.4 against release 1.3's,
from release run 22 on the layout of run 21, whose final DEF has the digest
``6299a07e8038`` (netlist ``c4f85c2be6c9``).

==================================================  ==================  ==================
Figure                                              Release 1.3         Release 1.4
==================================================  ==================  ==================
Sign-off setup at SS, hold at FF                    +21.7, +8.9 ps      +16.8, +4.7 ps
Sign-off ``clock_latency_ns``, ``clock_skew_ns``    0.403, 0.0305       0.419, 0.0407
``clk_core`` reference arrival SS, TT, FF           .                   419.2, 330.0,
                                                                        278.5 ps
``clk_ingress`` reference arrival SS, TT, FF        .                   110.5, 82.5, 67.3 ps
Power on the workload, TT (estimate)                177.24 mW           179.46 mW
IR drop, worst rail (estimate)                      1.40%               1.47%
Spare cell groups                                   191                 none
==================================================  ==================  ==================

Chains 0 to 14 hold 1,814 to 1,828 flops and chain 15 holds 1,074, so the
longest chain takes 1,828 shift cycles (18.3 us at 100 MHz) to load
(``build/flow/cts/scan_chains.txt``, run 21).

14 Release 1.5
==============

14.1 Change
-----------

Release 1.5 is the RTL of release 1.4 with the frame rules of the tag
splitter repaired (HDR Deinterleaver Specification, section 2.2), laid out
anew with the floorplan, pins and power grid of sections 2 to 10 and the
spare cells of the specification's chapter 12. The ports and their
protocol are unchanged. A top that integrated release 1.4 sees the
following differences:

- After a lost row of line 0, a camera's L, M and S rows are counted in
  their own frame, also when one frame loses the row 0 of more than one
  stream, so every S row of the next frame takes its own partners, and a
  drop sets ``frame_error`` of the frame that it belongs to.
- The L and M rows of line 0 of a frame must arrive after the S row of
  line 0 of the previous frame (specification, section 2.1).
- The layout, its clock tree, its scan chains and so its figures are new,
  and 196 spare cell groups stand in its free sites.

14.2 Figures
------------

The views of release 1.5 are in ``views/spares/``, written by ``make
spares-views``, and ``make handoff`` builds them with the standalone
constraints. The following table gives the figures of release
1.5 against release 1.4's, from release run 24 on the spare database of
run 23, whose final DEF has the digest ``5643fe300a99`` (netlist
``1f44044c2148``).

==================================================  ==================  ==================
Figure                                              Release 1.4         Release 1.5
==================================================  ==================  ==================
Sign-off setup at SS, hold at FF                    +16.8, +4.7 ps      +27.0, +10.2 ps
Sign-off ``clock_latency_ns``, ``clock_skew_ns``    0.419, 0.0407       0.393, 0.0290
``clk_core`` reference arrival SS, TT, FF           419.2, 330.0,       392.7, 309.2,
                                                    278.5 ps            261.1 ps
``clk_ingress`` reference arrival SS, TT, FF        110.5, 82.5, 67.3   192.6, 152.1, 128.7 ps
Power on the workload, TT (estimate)                179.46 mW           178.09 mW
IR drop, worst rail (estimate)                      1.47%               1.50%
Spare cell groups                                   none                196
==================================================  ==================  ==================

Chains 0 to 14 hold 1,810 to 1,827 flops and chain 15 holds 1,074, so the
longest chain takes 1,827 shift cycles (18.3 us at 100 MHz) to load
(``build/flow/cts/scan_chains.txt``, run 23). The spare flops are outside
the chains.

The ``clk_ingress`` tree arrives 82 ps later at SS than in release 1.4,
and its cause was not traced. The sign-off's port skew at the ingress
registers is 1.9 ps, and the standalone constraints give both reference
arrivals, so a top that times the ingress port from them needs no other
change.

15 Release 1.6
==============

15.1 Change
-----------

Release 1.6 is release 1.5's RTL, floorplan, clock tree and spare plan,
laid out anew with one change in the ECO stage: each ``clk_core`` leaf
takes the smallest size that keeps its registers within 4 ps of the taps'
median (HDR Deinterleaver Specification, section 9.4). The ports, their
protocol and the function are unchanged, and so are the floorplan, pins,
power grid and the plan of the spare cells. A top that integrated release
1.5 sees new views, a new GDS and new figures.

15.2 Figures
------------

The views of release 1.6 are in ``views/spares/``, written by ``make
spares-views``, and ``make handoff`` builds them with the standalone
constraints. The following table gives the figures of release 1.6
against release 1.5's, from sign-off run 26 on the spare database of run
25, whose final DEF has the digest ``7433eb6fbf14`` (netlist
``aac080a12d0e``).

==================================================  ==================  ==================
Figure                                              Release 1.5         Release 1.6
==================================================  ==================  ==================
Sign-off setup at SS, hold at FF                    +27.0, +10.2 ps     +26.1, +10.5 ps
Sign-off ``clock_latency_ns``, ``clock_skew_ns``    0.393, 0.0290       0.392, 0.0312
``clk_core`` reference arrival SS, TT, FF           392.7, 309.2,       392.1, 308.3,
                                                    261.1 ps            260.0 ps
``clk_ingress`` reference arrival SS, TT, FF        192.6, 152.1,       192.6, 152.1,
                                                    128.7 ps            128.7 ps
Clock power on the workload, TT (estimate)          17.89 mW            16.74 mW
Power on the workload, TT (estimate)                178.09 mW           176.93 mW
IR drop, worst rail (estimate)                      1.50%               1.50%
Spare cell groups                                   196                 196
==================================================  ==================  ==================

Release 1.6 is a candidate: its sign-off passed (run 26), and its
release bars were not run, so release 1.5 stays the release. The scan
chains are those of release 1.5.

16 Release candidate 1.7
========================

16.1 Change
-----------

Candidate 1.7 changes the frame rules of the tag splitter: every row
takes the lowest frame that the order of the rows allows from where the
camera's other two streams stand (HDR Deinterleaver Specification,
section 2.2). The ports and their protocol are unchanged. A top that
integrated release 1.5 sees the following differences:

- After rows lost in any pattern, S rows take the L and M rows of their
  own frame from the next frame on, or flag them missing, except in the
  two cases of the specification's section 2.5.
- A stream that the rows of the camera's other streams bring into a
  later frame takes WIDTH as at a frame start (HDR Deinterleaver
  Interface, section 3).
- The layout is new: the same floorplan, edges, layers and power grid,
  but new pin positions, a ``clk_core`` trunk with a branch in each
  strip, new scan chains and 195 spare cell groups.

16.2 Figures
------------

The views of candidate 1.7 are in ``views/spares/``, written by ``make
spares-views``. The following table gives its figures against candidate
1.6's, from sign-off run 28 on the spare database of run 27, whose final
DEF has the digest ``d91c134bf0f5`` (netlist ``32cb6732a991``).

==================================================  ==================  ==================
Figure                                              Candidate 1.6       Candidate 1.7
==================================================  ==================  ==================
Sign-off setup at SS, hold at FF                    +26.1, +10.5 ps     +30.7, +9.3 ps
Sign-off ``clock_latency_ns``, ``clock_skew_ns``    0.392, 0.0312       0.377, 0.0388
Clock power on the workload, TT (estimate)          16.74 mW            17.99 mW
Power on the workload, TT (estimate)                176.93 mW           178.78 mW
IR drop, worst rail (estimate)                      1.50%               1.38%
Spare cell groups                                   196                 195
==================================================  ==================  ==================

Candidate 1.7 is not signed off: its sign-off failed the goal of the
spare stage, which still asks for the 196 groups of the earlier plan, and
its release bars were not run. Release 1.5 stays the release.


17 Release candidate 1.8
========================

17.1 Change
-----------

Candidate 1.8 mends three defects of candidate 1.7's frame rules and ring
retirement (HDR Deinterleaver Specification, sections 2.2, 2.5 and 4.2).
The ports and their protocol are unchanged. A top that integrated release
1.5 or candidate 1.7 sees the following differences:

- After a core reset, a stream whose row of line 0 is lost in the first
  frames joins the frame of the camera's other streams with its first row
  of line 0, and from then on every S row takes the partners of its own
  frame.
- An M row accepted after the L stream has moved to the next frame, or
  the reverse, is stored in the frame that the other stream gives it, and
  its S row takes it.
- A run of lost S rows no longer drops the next frame's L and M rows in
  frames of up to 16 lines. A first beat of an L or M row whose ring is
  full can wait at the raw row store for a few cycles while rows that no S
  row can take any more are retired, which may lower ``ingress_ready``
  once the FIFO fills.
- The layout is new: the same floorplan, edges, layers and power grid,
  but new pin positions, 32 ``clk_core`` taps, new scan chains and 194
  spare cell groups.

17.2 Figures
------------

The views of candidate 1.8 are in ``views/spares/``, written by ``make
spares-views``. The following table gives its figures against candidate
1.7's, from sign-off run 30 on the spare database of run 29, whose final
DEF has the digest ``ebcd83b67423`` (netlist ``75915490b095``).

==================================================  ==================  ==================
Figure                                              Candidate 1.7       Candidate 1.8
==================================================  ==================  ==================
Sign-off setup at SS, hold at FF                    +30.7, +9.3 ps      +23.8, +10.3 ps
Sign-off ``clock_latency_ns``, ``clock_skew_ns``    0.377, 0.0388       0.390, 0.0318
Clock power on the workload, TT (estimate)          17.99 mW            17.78 mW
Power on the workload, TT (estimate)                178.78 mW           178.58 mW
IR drop, worst rail (estimate)                      1.38%               1.47%
Spare cell groups                                   195                 194
==================================================  ==================  ==================

Candidate 1.8 passes the sign-off and the release bars (run 30), but its
clock skew and clock power miss release 1.3's figures. Release 1.5 stays
the release.
