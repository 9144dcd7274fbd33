r17: the ECO stage on r16, with a whole-block reroute
=====================================================

``make signoff ECO=1 NUM_CORES=8`` on ``0276208`` in r16's build folder:
every stage up to detailed routing is r16's, kept by its stamp, and the ECO
stage, the final stage and sign-off ran here. ``0276208`` is r16's
``6c4a134`` with the two ECO commits, merged into main as ``17a8c2b``.

ECO stage
---------

The repair sessions, each with one corner loaded under its own role, on
r16's routed database and its own extraction:

::

    eco: SS before repair: setup -27.8 ps, TNS -0.5 ns, hold 9.3 ps, 2 slew and 0 capacitance violations
    eco: SS: 1 clock drivers made one size larger
    eco: SS: 72 cells added or changed, 0 removed, 171 nets to reroute, 0 of them for slew at their loads
    eco: SS after repair: setup 0.5 ps, TNS 0.0 ns, hold 6.0 ps, 0 slew and 0 capacitance violations
    eco: FF before repair: setup 149.7 ps, TNS 0.0 ns, hold 3.1 ps, 0 slew and 0 capacitance violations
    eco: FF: 0 cells added or changed, 0 removed, 0 nets to reroute, 0 of them for slew at their loads

The SS session's figures before repair equal sign-off's on r16 (setup
-27.8 ps, hold +9.3 ps, 2 slew pins), so its view can be trusted. The route
session then removed the wires of all 125,855 signal and clock nets, ran a
new global route with the flow's layer settings, lifted the trunk guides
(289 boxes of 18 nets) and routed the block in six passes (35,330 / 6,387 /
5,179 / 292 / 5 / 0). It is the first time the route session completed. The
whole stage took 53 minutes.

Result
------

Sign-off's figures:

=========================================  ====================  ====================
figure                                     r16                   r17
=========================================  ====================  ====================
setup at SS aged                           -27.8 ps, 64 endp.    -33.0 ps, 22 endp.
worst setup path                           read_slot to          xbar data_q to bank
                                           fab_rsp_data          wdata_in
pins over the slew limit, SS / TT / FF     2 / 0 / 0             100 / 15 / 12
hold, SS aged / FF                         +8.7 / +3.1 ps        +3.3 / +3.2 ps
router markers after the last pass         0                     0
=========================================  ====================  ====================

Sign-off's verdict, with r16's pending rows in the run's clone and r11's
``signoff.csv`` there:

::

    SIGNOFF FAIL gather (not signed off): 26 passed; failed: record; open: slack, clocks, electrical
    clocks  port_skew/func/SS/clk  0.058823 ns (at most 0.04545), u_tracker/memerr_pulse$_SDFF_PP0_/CLK
                                   at 0.3138, mean 0.3726; 2 of 1194 port registers over
    electrical  slew/func/SS  100 pins over; worst output2429/A 0.1507 ns (at most 0.1)

``record`` failed only against r11's figures in that clone. The 22 setup misses are 16 bank ``wdata_in`` pins from the crossbar's
``data_q``, ``bc_sel_lo`` and ``bc_sel_hi`` and 6 ``read_slot`` to
``fab_rsp_data`` paths. The worst slews sit on the output ports' buffers
(``output2429/A`` at 150.7 ps).

The repair closed setup and slew in its own view, but the new global route
gave many nets other routes than those that the global-route stage had
repaired on, with a 25% slew margin, before r16's detailed routing. Those
repairs were made for the old routes, and the ECO session repaired only the
nets it changed, so slew and the bank write paths came back worse than in
r16. The stage therefore stays off by default (``ECO ?= 0``). The next try
keeps every unchanged net's guides from the database, removes the wires
and routes only the changed nets' guides anew, which keeps the repaired
routes' shapes.
