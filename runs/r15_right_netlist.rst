r15: the re-stitch fix through sign-off
=======================================

``make signoff NUM_CORES=8`` on ``7760f56`` in the main build folder. Its
synthesis, floorplan and placement are r14's, kept by their stamps, and the
tree stage is the rerun on ``7c83651`` that r14's record describes, whose
inputs are the same as ``7760f56``'s. Global routing, detailed routing, the
final stage and sign-off ran here. The layout picture is r14's
(``r14_final.png``): the placement is the same.

The route stage's make processes were stopped in the router's third pass
by a process kill whose pattern matched their command line. The router
process itself ran on to its end and wrote ``5_2_route.odb`` (46 min
40 s, 39.7 GB at its peak, on 12 threads beside the tree stage of a trial
on 4). Its stamp was then written by ``flow/stage.py`` with the same
inputs as the Makefile's route rule, around a copy of that database to
``routed.odb``, and ``make signoff`` was started again from there. The
make loop had also begun a second router on the same database after the
kill; it was stopped before it wrote anything.

Result
------

The netlist is right. Gate-level simulation passes all 22 items, and
``equiv``, ``structure`` and ``crossings`` pass, as do the scan shift
through all 16 chains (986 or 987 flops on each clk chain, 114 on aclk)
and the four-state reset run on the final netlist. The ``rtl`` comparison
now pairs every register: sign-off fails it only because its pending row
has nothing left to cover.

::

    SIGNOFF FAIL gather (not signed off): 23 passed; failed: rtl, routing, lvs, record;
      open: slack, clocks, electrical
    rtl     pending/*  nothing fails under the pending row gather:rtl:*: remove the row
    routing shorts     1 shorts: VDD to u_assembly/_02272_ on M3 at 12.329 187.650 um
    lvs     shorts     1 shorts: VDD to u_assembly/_02272_
    slack   setup/func/SS  -0.035239 ns, mem_rsp_data[95] to u_tracker/cap_data[95]$_DFF_P_/D;
                           93 of 32126 endpoints miss, by 0.8408 ns in all

The router stopped at its bound of six passes with two markers left, one
of them a short of a signal to the VDD rail on M3 at the west edge
(x 12.3 um), which also fails LVS. r11 and r14 ended the same way with one
spacing marker in that strip. ``record`` compares with r11's
``signoff.csv`` and fails on setup, wire length and excepted endpoints.

Figures
-------

=========================================  ====================  ====================
figure                                     r14                   r15
=========================================  ====================  ====================
global route, after the stage's repair     -44.4 ps / -1.04 ns   -38.4 ps / -0.79 ns
(flow's view)
detailed route passes                      36,531 / 6,226 /      36,187 / 6,413 /
                                           4,998 / 179 / 6 /     5,044 / 153 / 9 /
                                           1 / 1                 2 / 2
sign-off setup, SS aged                    -33.0 ps, 83 endp.    -35.2 ps, 93 endp.,
                                                                 TNS -0.84 ns
sign-off hold, SS aged / FF                -3.9 / -1.0 ps        -5.7 / -1.15 ps
clk port skew, SS / TT                     73.9 / 51.3 ps        74.6 / 51.4 ps
data slew over 100 ps, SS / TT / FF        2,433 / 120 / 127     2,519 / 120 / 107
gate-level simulation                      8 of 22 fail          22 of 22 pass
power, IR drop (estimates)                 --                    125.7 mW, 1.11% VDD,
                                                                 1.11% VSS
=========================================  ====================  ====================

Own checks: scan shift PASS, reset on the netlist PASS, cells PASS (SLVT
19.6% of cells, 16.0% of area). Clock slew fails at SS on 5 pins, up to
55.0 ps, all at the coalescer's record gates (ICGx5) and their leaf
buffers; FF passes. The trunk report fails with 355 problems, 283 of them
over the stub limit (122 long escapes at a pin and 161 runs away from
pins). The aged slack report on the flow's SPEF reads setup -38.0 ps and
hold -2.9 ps at SS aged, and +1.0 ps at FF.

Causes read from this run and r14
---------------------------------

- Data slew. About 2,000 of the pins over 100 ps at SS are the scan enable
  pins on leaves of 34 to 40 flops (100 to 107 ps), the level-4 net of the
  scan enable tree (166 um) read 103 ps, and the port's own net, from the
  die's edge to the tree's root, 164 ps. The other 131 nets are data nets
  whose slew at sign-off is 10 to 25% above the global-route estimate on
  the same net (r14's routed database, read in a session of its own), so
  repair left them just under the limit.
- Setup. The worst 30 endpoints are ``mem_rsp_data`` inputs into
  ``u_tracker/cap_data``, each behind an HB4xp67 that the global-route
  stage's hold repair placed (135 ps at SS, 50 ps at FF). At FF the path
  then has 47.7 ps of hold to spare, at SS setup misses by 33 ps. The
  repair runs under the fast role's derates with both corners loaded, and
  there reads SS setup about 6% of the launch path better than sign-off.
- Port register skew. The 14 clk port registers over the limit at SS are
  the scan chains' ends. In the functional mode a chain's first and last
  flops are port registers, and the order by clock arrival put them at the
  tree's extremes (``desc_valid[53]``, the last flop of chain 2, 74.6 ps
  early).
- Hold at SS. ``mem_req_ready`` into ``skid_valid`` misses by 5.7 ps at SS
  aged: the fast role's late derate on SS's capture clock is about 25 ps
  short of the slow role's.

The fixes went into ``d093e78`` to ``6c4a134`` and run in r16.
