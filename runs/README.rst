Runs
====

Each row is one run of the flow. WNS and TNS are setup slack at SS aged in
the functional mode, hold is the worst hold slack at the same corner, all
with placement parasitics unless the stage says otherwise. From the clock
tree on, clocks are propagated. Overflow and DRC
count are given once the run reaches global and detailed routing. Area is
the placed standard-cell area without macros.

====  ========  =========  ==========  ===========  ========  ========  ====  ============  ===========
run   commit    LANES      stage       WNS (ps)     TNS (ns)  hold(ps)  ovfl  DRC           area (um2)
====  ========  =========  ==========  ===========  ========  ========  ====  ============  ===========
r01   b2dcf93   4          placement   -625.9       -1073.4   -59.7     --    --            16,009
r02   580275c   3          placement   -162.4       -14.6     -59.0     --    --            14,725
r03   e04fc4e   3          placement   +3.8         0.0       -58.6     --    --            15,286
r04   cb9bf15   3          global rt.  -102.5       -25.3     -207.5    0     --            --
r05   913083d   3          sign-off    -77.6        -9.4      -198.0    0     0 router      16,042
r06   64fff90   3          global rt.  -75.8        -19.1     +7.6      0     --            --
r07   7b67812   3          global rt.  -103.6       -19.4     -7.3      0     89 (pass 5)   15,285
r08   11856b5   3          global rt.  -103.7       -20.6     +3.9      0     --            --
r09   a356da6+  3          global rt.  -80.3        -30.0     -9.5      0     --            --
r10   7b67812   3          ECO repair  -73.9        -1.8      +3.3      --    --            --
r11   6f04426   3          sign-off    -88.4        -32.8     -5.7      0     1 router      16,832
r12   7b67812   3          synthesis   --           --        --        --    --            --
r13   7b67812   3          reading     -103.6       --        --        --    --            --
r14   169e3f9   3          sign-off    -33.0        -0.8      -3.9      0     1 router      --
r15   7760f56   3          sign-off    -35.2        -0.8      -5.7      0     2 router      16,738
r16   6c4a134   3          sign-off    -27.8        -0.4      +8.7      0     0             17,041
r17   0276208   3          ECO, sign.  -33.0        --        +3.3      --    0             --
r18   c3951ae   3          ECO trial   -14.1        0.0       +3.0      --    0             --
r19   85d8dd2   3          sign-off    -4.9         -0.0      -0.9      0     0             17,051
r20   e07899d   3          sign-off    +4.2         0.0       +3.5      0     0             17,053
r21   757eafe   3          sign-off    -0.5         -0.0      +5.2      0     0             17,050
r22   f34cf88   3          sign-off    +7.1         0.0       +2.5      0     0             17,053
r23   58d0ee0   3          repeat      --           --        --        --    --            --
r24   c6b61d0   3          trunk ECO   +7.4         0.0       +3.4      --    408 rules     17,053
r25   cd7baf7   3          ECO trial   --           --        --        --    0 router      17,053
r27   29aea5e   3          global rt.  -94.6        -0.6      -20.3     0     --            --
r28   7896025   3          sign-off    -46.2        -1.9      +4.8      0     0             17,135
r31   6b8ea0a   3          ECO patch   -49.5        -1.8      +3.3      0     0 router      --
====  ========  =========  ==========  ===========  ========  ========  ====  ============  ===========

r05's slack is sign-off's, on extracted parasitics, without hold repair.
r06 is the adopted trial (clock gate clones, hold repair, scan port
buffers and slew repair) at global route, from ``flow/report_endpoints.tcl``.
r07 is one ``make signoff`` from a clean checkout; its row gives the
flow's figures at global route, and the router's count after its sixth
pass. r08 is a trial of the clock tree stage on r07's placement
(``flow/port_balance.tcl``, ``flow/clock_slew.tcl``), adopted in
``11856b5``.

r09 is a trial of trees from the clock roots alone and of repair on
global routes, on r07's placement (``a356da6`` with the two changes); its
row is the database after the stage, and the repair's own end read
-60.8 ps (``r09_gate_drive.rst``). r10 is the ECO stage's SS repair
session on r07's routed database; its row is the repair's own figure,
with placement estimates on the changed nets, before any reroute.

r11 is the clock tree, routing and sign-off of the flow of ``6f04426`` on
r07's synthesis and placement, kept by their stamps; its area is
sign-off's cell area of the routed database (``r11_gate_leaves.rst``).
r12 is synthesis alone with the register arrays mapped first, and the
rtl comparison on its database (``r12_register_arrays.rst``). r13 reads
r07's databases for the clock-gate enables and the bank write paths
(``r13_gate_enables.rst``).

r14 is ``make signoff`` on the current RTL and synthesis; its final
netlist is wrong (the re-stitch after the tree left a net under the name
of port ``scan_out[2]``, fixed in ``7c83651``, and gate-level simulation
fails), so its figures stand for the layout only
(``r14_new_synthesis.rst``).

r15 is r14's layout with the re-stitch fix, from the tree stage's rerun
through sign-off; its netlist is right, and its area is the cell check's
standard-cell area (``r15_right_netlist.rst``).

r16 is ``make signoff`` from synthesis with the fixes of the causes
read from r14 and r15; hold is met at every corner (+3.1 ps at FF), and
its area is the cell check's (``r16_causes_fixed.rst``). r17 is the ECO
stage with a whole-block reroute on r16's routed database; its figures
are sign-off's timing reports (``r17_eco_reroute.rst``). r18 is the ECO
stage that keeps unchanged nets' guides, run by hand on r16's routed
database; its row is the stage's own SS view of the rerouted database
(``r18_eco_guides_trial.rst``). r19 is ``make route`` on ``129a7db`` and
then ``make signoff`` with the ECO stage on ``85d8dd2`` in the same clean
clone, the earlier stages kept by their stamps; its figures are sign-off's
(``r19_eco_through_signoff.rst``). r20 is a second ECO round run by hand on
r19's ECO output, then fill, GDS and sign-off by hand in a copy of r19's
build folder: SIGNOFF PASS, a trial and not a ``make signoff``
(``r20_second_eco_round.rst``).

r21 is ``make signoff`` on ``757eafe`` with the ECO stage's two rounds, in
a fresh checkout whose synthesis, floorplan and placement were kept by
their stamps from ``make route`` on ``aa669c7``; its figures are
sign-off's (``r21_two_eco_rounds.rst``).

r22 is ``make signoff`` on ``f34cf88``, the release run: the ECO stage's
two rounds with the scaled estimates for setup and the plain ones for
hold, on r21's routed database, kept by its stamp with the stages
before it; its figures are sign-off's (``r22_release.rst``).

r23 is a repeat test and no layout of its own: two builds of ``58d0ee0``
to global route side by side, compared stage by stage with r22's build
(``r23_repeat.rst``).

r24 is the trunk ECO (``make trunk``) on r22's final database and the
sign-off of its database (SIGNOFF FAIL on routing, drc and electrical,
so no release); its figures are sign-off's on ``signoff/gather_trunk.toml``
and its DRC column counts the routing check's 408 rule violations
(``r24_trunk_eco.rst``).

r25 is three trials by hand of a repair of the trunk ECO's merged
database by the detailed router (``r25_trunk_repair.rst``); t25c's
database passed sign-off's frozen, slack, electrical, clocks and drc
checks (slack figures not kept), and its DRC column is the router's own
count after the second pass.

``signoff.csv`` is written by the sign-off run of r22's ``make signoff``
with ``SIGNOFF_ARGS=--record``: SIGNOFF PASS, 29 checks passed. r24's
sign-off run of ``signoff/gather_trunk.toml`` also had ``--record``; it
failed, its database is no release, and its rows were not kept.

Records: ``r01_first_count.rst``, ``r02_lanes3.rst``, ``r03_complete_flag.rst``, ``r04_clock_tree.rst``,
``r05_first_signoff.rst``, ``r06_clock_gate_clones.rst``,
``r07_clean_signoff.rst``, ``r07_trunk_layers.rst``, ``r08_port_balance.rst``,
``r09_gate_drive.rst``, ``r10_eco_trials.rst``, ``r11_gate_leaves.rst``,
``r12_register_arrays.rst``, ``r13_gate_enables.rst``, ``r14_new_synthesis.rst``,
``r15_right_netlist.rst``, ``r16_causes_fixed.rst``, ``r17_eco_reroute.rst``,
``r18_eco_guides_trial.rst``, ``r19_eco_through_signoff.rst``,
``r20_second_eco_round.rst``, ``r21_two_eco_rounds.rst``, ``r22_release.rst``,
``r23_repeat.rst``, ``r24_trunk_eco.rst``, ``r25_trunk_repair.rst``.

r27 is ``make final`` from synthesis on the mended RTL and the trunk
rule, stopped after detailed routing for the tracker's gate enable fix;
its row is the global-route stage after repair (``r27_mended_rtl.rst``).

r28 is ``make final`` from synthesis on ``7896025`` (the tracker's gate
enable fix) and ``make signoff CHECK_VARIANT=base`` on its final
database; its row is sign-off's (SIGNOFF FAIL: slack, clocks,
electrical and faults). At the global-route stage after repair it had
-39.1 ps, TNS -6.9 ns, hold -21.2 ps (``r28_gate_enable.rst``).

r31 is ``make route`` from synthesis (r28's stages again, to the digit)
and ``make final ECO=0``, whose ECO patch stage stopped before its route
(``FLW 149``); its row is the patch's SS repair view after setup and
hold repair, with scaled estimates for the nets that it changed
(``r31_patch.rst``).
