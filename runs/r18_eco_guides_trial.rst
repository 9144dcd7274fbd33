r18: the ECO stage keeping the guides, a trial on r16
=====================================================

The ECO stage of ``c3951ae`` run by hand on r16's routed database (the
route stage's ``routed.odb`` of ``6c4a134``), with the Makefile's
settings and sessions: the SS repair (4 threads), the FF repair
(4 threads) and the route session (12 threads). It ran beside the release
run's early stages; that run's detailed router was held (stopped, then
continued) while this one ran, so that only one router was in memory.

What the stage does now (``flow/eco.tcl``, ``flow/eco_repair.tcl``, and
the route session, then one file):

- Repair at SS aged with an 8 ps setup margin and a 10% slew margin, for
  the step from placement estimates on the changed nets to their routes.
- Port register skew at SS: a port register that arrives more than the
  limit less 5 ps before the mean clock latency gets a BUFx2 on its clock
  pin, one at a time. The mean is taken as the SDC's port budgets take it
  (midway between early and late arrival, over all clk registers but the
  clock gates and macros: 374.0 ps here, sign-off's r16 figure), and the
  port registers are those on paths from or to a port, scan ports
  included (1,194, sign-off's count). ``u_tracker/memerr_pulse`` is the
  first register of chain 5, a port register through ``scan_in[5]``.
- The route session saves every unchanged net's guides, removes every
  wire, routes globally, lifts the trunk guides, puts the saved guides
  back and routes the block in detail.

Repair sessions
---------------

::

    eco: SS before repair: setup -27.8 ps, TNS -0.5 ns, hold 9.3 ps, 2 slew and 0 capacitance violations
    eco: port register u_clk_reset_sync/stage_last$_DFF_P_ at 43.8 ps before the mean reaches 3280 endpoints; left alone
    eco: port register u_tracker/memerr_pulse$_SDFF_PP0_ from 58.6 to 19.1 ps before the mean of 374.0 ps
    eco: 1194 clk port registers of 14795, mean clock latency 374.0 ps, limit 45.5 ps; 1 early, 2 clock buffers inserted
    eco: SS: 1 clock drivers made one size larger
    eco: SS: 245 cells added or changed, 0 removed, 511 nets to reroute, 0 of them for slew at their loads
    eco: SS after repair: setup 8.0 ps, TNS 0.0 ns, hold 3.2 ps, 0 slew and 0 capacitance violations
    eco: FF before repair: setup 149.7 ps, TNS 0.0 ns, hold -1.3 ps, 0 slew and 0 capacitance violations
    eco: FF: 11 cells added or changed, 0 removed, 22 nets to reroute, 0 of them for slew at their loads
    eco: FF after repair: setup 149.7 ps, TNS 0.0 ns, hold 3.2 ps, 0 slew and 0 capacitance violations

The reset synchronizer's last stage is within the limit (43.8 ps) and is
left alone by rule: its output starts the synchronous reset of 3,280
endpoints. An earlier form of the step that counted the reset ports'
registers too would have delayed the first synchronizer stage; the reset
ports are now left out, as crossings.

Route session
-------------

::

    eco: 526 nets changed by repair, 0 more without guides; 125578 nets keep their 1262030 guide boxes
    eco: wires of 125578 nets removed
    route: trunk guides, 20 of 171 trunk nets had 319 boxes (894.3 um) below M6 outside their pin cells
    eco: 1262030 guide boxes restored to 125578 nets; 526 nets route on new guides

The detailed router cleared the block in eight passes (36,809 / 6,498 /
5,254 / 151 / 7 / 1 / 1 / 0), 36 min 55 s for the router and 44 min 36 s
for the session, with 44.4 GB at its peak in the one session (r16's route
stage: 39.8 GB). A first attempt stopped before routing: the trunk guide
script, sourced at the same level, reused a variable name of the session.

Result
------

The routed database extracted and timed at SS aged by the stage's own
repair view (``flow/eco.tcl``, one corner under its role, which equalled
sign-off's figures on r16 in r17):

::

    eco: SS after reroute: setup -14.1 ps, TNS -0.0 ns, hold 3.0 ps, 0 slew and 0 capacitance violations

=========================================  ====================  ====================  ====================
figure at SS aged                          r16                   r17 (new guides for   r18 (old guides for
                                                                 every net)            unchanged nets)
=========================================  ====================  ====================  ====================
setup                                      -27.8 ps, 64 endp.    -33.0 ps, 22 endp.    -14.1 ps, 4 endp.
pins over the slew limit                   2                     100                   0
hold                                       +8.7 ps               +3.3 ps               +3.0 ps
=========================================  ====================  ====================  ====================

The four setup misses are three bank ``wdata_in`` pins (worst
``u_bank[1]`` ``wdata_in[29]`` at -14.1 ps) and
``u_assembly/fab_rsp_data[162]`` (-0.9 ps). On the worst path the cell
delays match the repair's view within 2 ps, and the loss is one net:
``u_xbar/net37728``, from the BUFx3 ``place37729`` to the AND-OR gate
``_34574_`` that drives the bank pin, went from 11.2 fF to 17.7 fF
(53.4 to 57.7 ps on the buffer, 64.3 to 77.8 ps on the gate). Repair
had resized ``_34574_`` in place, so the net was listed as changed and
took a new guide from the new global route (21 boxes, against its 17
old ones), which ran longer than its old route. FF and sign-off were not
run on this database.

Changes that follow (``842d82e``): a changed net keeps its old guides
where every one of its pins lies inside them, so that only nets that
repair made or whose pins moved out of their guides route anew (on this
database 215 of the 526 changed nets keep their guides, and 311 route
anew); the setup margin goes from 8 to 10 ps; the detailed router runs
in a session of its own, apart from the global router and the saved
guides.
