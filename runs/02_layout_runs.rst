.. ======================================================================
.. 02_layout_runs.rst    first layouts from placement to GDS
.. ======================================================================

==============================
Run 02: First layouts (A to F)
==============================

1 Result
========

The first full layouts of the RTL took the design from detailed placement
to a routed database and a GDS with no router DRC violation. The last of
them (run F, RTL of commit b0cdef4 with the flow of commit aec812b) ended at
a setup slack of -38.2 ps by the flow's own timing, and sign-off's slack
check on its final DEF read -38.8 ps at SS in the functional mode, with hold
met at every corner. A rerun of run F from committed files gave the same
figures in 7 min 48 s on 8 CPUs and 4.2 GB.

The following table gives each stage of runs A, C, D and F. Times are in ps,
area is the standard cell area in um2 without macros and fillers.

=====  ==========  ======  =========  ======  ========  ===  ======
Run    Stage       WNS     TNS        Hold    Overflow  DRC  Area
=====  ==========  ======  =========  ======  ========  ===  ======
A      cts         -95.0   -21,616    1.1     .         .    24,795
A      route       -30.5   -154       -1.7    251       0    25,660
C      route       -69.3   -2,333     -3.8    123       0    20,127
C      eco         -47.7   -2,075     8.5     .         0    20,565
D      route       -99.9   -8,092     2.3     103       0    18,241
D      eco         -85.4   -8,906     9.0     .         0    18,481
F      place       -354.0  -154,181   .       .         .    15,874
F      cts         -170.8  -17,588    3.2     .         .    17,118
F      route_glb   -96.0   -8,915     2.4     262       .    17,713
F      route       -41.6   -2,592     4.0     .         0    17,713
F      eco         -38.2   -2,481     4.6     .         0    17,839
=====  ==========  ======  =========  ======  ========  ===  ======

Run A used the RTL at ``SLICES = 8`` (106,000 synthesized cells), runs C to
F the RTL at ``SLICES = 6`` as the stores shrank from 80,000 to 77,600
cells. The overflow counts edges over the reduced capacity that the flow
sets for each layer; the global router reported free tracks on every one.
Run F has 118,793 cells after the ECO, 66% utilization, 16 scan chains of
23,316 core and 1,062 ingress flops, and 1,873 clock gates on ``scan_en``.

2 Causes and fixes
==================

The first clock tree failed every scan enable pin by up to 2.8 ns. Timed
placement had buffered ``scan_en`` while the functional constraints held it
by case analysis, which left an untimed chain about thirty cells deep. The
net is now kept untouched until the scan stitch builds its own two-level
tree of 1,056 buffers.

The constraints set a global ``hold_margin`` of 8 ps that replaced the
flow's hold repair margin of the same name at every ``read_sdc``. The
constraint variables were renamed, and the repair margin is 5 ps.

Clock gates inferred behind the RTL's own gates gave the core tree 546 to
576 ps of latency and clocked the inner gates 310 ps before their registers.
Without nested gates the tree is 496 to 524 ps deep and run F ended at
-38 ps against -85 ps in run D on the same RTL.

The slews of two hold buffers broke the 320 ps limit in sign-off on run C.
The ECO now runs the design repair after hold repair, with a 10% slew margin.

3 Paths left
============

The following paths of run F fail by the flow's timing on the extracted
ECO database.

==============================================================  ========  ===================================
Path                                                            Slack     Cause
==============================================================  ========  ===================================
``u_splitter.short_camera`` to an inferred clock gate's enable  -38.2 ps  gate clocked 176 ps early
``u_decoded_store.issued_mask`` to ``slice_row_beats``          -35.3 ps  logic
encoder ``s1_up_left`` to ``s2_mapped``                         -30.7 ps  logic
``u_decoded_store.decode_pointer`` to raw store address         -27.1 ps  270 um without a register
``u_splitter.short_camera`` to ``u_splitter.mode``              -20.7 ps  254 um
``egress_ready`` to ``u_egress.read_select``                    -20.1 ps  input budget
==============================================================  ========  ===================================

The clock gates cost most: the core tree is about 500 ps deep with over
1,800 gated branches, so a gate's enable must arrive 170 to 250 ps before
its registers' clock.

4 Sign-off excerpts
===================

``signoff run --early`` on run F's placed DEF (12 min) gave SIGNOFF PARTIAL
with lock, placement, exceptions, constrained and sdc passing (23 of 23 sdc
items, 12 exceptions). ``signoff run --only slack,electrical`` on run F's
final DEF (39 min) failed:

::

    setup/func/SS  -38.8 ps, u_splitter.short_camera[0]/QN to clockgate$_776/ENA,
                   114 of 56720 endpoints miss, by 1.636 ns in all
    hold           met at every corner, +2.6 ps worst (FF)
    slew/func/SS   hold38320/A 0.3321 ns (at most 0.32)

5 Not checked
=============

The fake RAMs have no layout, so the GDS carries their outlines and pins
only. The picture ``images/run_f_final.png`` shows run F's final DEF.
