r19: a whole run with the ECO stage
===================================

A clean clone of the repository, built in a folder of its own with
``NUM_CORES=8`` (12 threads for detailed routing):

- ``make route`` on ``129a7db``, from synthesis to detailed routing;
- then, with the clone fast-forwarded to ``85d8dd2``, ``make signoff
  NUM_CORES=8 SIGNOFF_ARGS=--record``. Every stage up to detailed routing
  was kept by its stamp (the commits between change only the ECO stage's
  files, the Makefile's ECO rule and records); the ECO stage
  (``c3951ae`` and ``842d82e``: guides kept, port register skew, margins),
  the final stage, sign-off and the own checks ran.

The route stage's detailed router was held (stopped and continued) for
38 minutes while r18's router ran, so that one router was in memory at a
time; its figures below leave that time out.

Times and memory
----------------

=============================  ==============  =======================
stage                          time            peak memory
=============================  ==============  =======================
synthesis                      4 min 5 s       --
floorplan                      1 min 18 s      --
placement and its check        11 min 54 s     --
clock tree                     11 min 36 s     --
global route and its repair    36 min 12 s     --
detailed route                 about 37 min    40.4 GB
ECO stage                      48 min 38 s     38.0 GB (its router)
final stage                    5 min 18 s      --
sign-off and own checks        about 1 h 50    --
=============================  ==============  =======================

The detailed router of the route stage ran eight passes (36,388 / 6,591 /
5,079 / 132 / 4 / 2 / 2 / 0); the ECO stage's ran ten (36,515 / 6,639 /
5,075 / 225 / 10 / 5 / 5 / 2 / 2 / 0), in 35 min 58 s.

ECO stage
---------

::

    eco: SS before repair: setup -26.1 ps, TNS -0.5 ns, hold 10.1 ps, 2 slew and 0 capacitance violations
    eco: port register u_tracker/memerr_pulse$_SDFF_PP0_ from 58.5 to 19.1 ps before the mean of 374.1 ps
    eco: 1194 clk port registers of 14795, mean clock latency 374.1 ps, limit 45.5 ps; 1 early, 2 clock buffers inserted
    eco: SS: 297 cells added or changed, 0 removed, 614 nets to reroute, 0 of them for slew at their loads
    eco: SS after repair: setup 10.0 ps, TNS 0.0 ns, hold 3.2 ps, 0 slew and 0 capacitance violations
    eco: FF before repair: setup 149.8 ps, TNS 0.0 ns, hold -0.8 ps, 0 slew and 0 capacitance violations
    eco: FF after repair: setup 149.8 ps, TNS 0.0 ns, hold 3.3 ps, 0 slew and 0 capacitance violations
    eco: 627 nets changed by repair, 248 of them within their old guides; 125754 nets keep their 1264467 guide boxes, 379 take new ones

The routed database before the stage reads as r16 did (-26.1 ps against
-27.8 ps), though the route stage's first pass differs from r16's
(36,388 against 36,631 markers), so the two runs are not identical.

Sign-off
--------

::

    SIGNOFF FAIL gather (not signed off): 26 passed; failed: slack, clocks; open: electrical;
      not applicable: frozen, antenna, rebuilt, levels, record
    fail hold/func/SS: -0.000928 ns (at least 0), mem_rsp_data[103] to u_tracker/cap_data[103]$_DFF_P_/D; 2 of 32122 endpoints miss
    fail setup/func/SS: -0.004907 ns (at least 0), u_xbar/bc_sel_lo[0][3]$_DFF_P_/QN to u_assembly/u_bank[0].u_rf/u_macro/wdata_in[44]; 3 of 32126 endpoints miss
    fail pending/port_skew/*: nothing fails under the pending row gather:clocks:port_skew/*: remove the row
    fail slew/func/SS: 1 pins over; worst wire51151/A 0.1066 ns (at most 0.1)

``clocks`` failed only on its stale pending row: the clk port registers
are within the limit at every corner (43.0 ps at SS, the reset
synchronizer's last stage; ``memerr_pulse`` is mended), and clock slew at
TT is 28.5 ps. ``runs/signoff.csv`` comes from this run.

=========================================  ====================  ====================
figure                                     r16                   r19
=========================================  ====================  ====================
setup at SS aged                           -27.8 ps, 64 endp.    -4.9 ps, 3 endp.,
                                                                 TNS -9.1 ps
hold, SS aged / TT / FF                    +8.7 / +14.8 / +3.1   -0.9 / +11.3 / +1.7 ps
clk port skew, SS / TT / FF                58.6 / 40.0 / --      43.0 / 27.2 / 19.2 ps
clk port registers over at SS              1                     0
data slew pins over, SS / TT / FF          2 / 0 / 0             1 / 0 / 0
clock slew at TT (sign-off)                met                   28.5 ps
router markers, LVS, DRC                   0, clean, clean       0, clean, clean
power, IR drop (estimates)                 126.1 mW, 1.11%       126.3 mW, 1.11%
placed cells, cell area                    --, 17,041 um2        125,004, 17,051 um2
=========================================  ====================  ====================

The three setup misses are bank ``wdata_in`` pins from the crossbar's
``bc_sel_lo`` registers (R8). The two hold misses are inputs,
``mem_rsp_data[103]`` and ``[199]`` to ``u_tracker/cap_data``. The one
slew pin is ``wire51151/A``.

Why the repair view missed them
-------------------------------

- Hold: the repair sessions read the SDC before extracting, and the SDC's
  port delays count from the register nearest the mean clock arrival as
  timed when it is read. Chosen on wireless timing, that register gave
  input paths 3.5 ps more hold than sign-off's choice: the stage's own
  view of r19 read +2.6 ps. Read after the SPEF (``66fabee``), the view
  gives sign-off's figures on r19 exactly (-4.9 ps, -0.9 ps, 1 slew pin).
  The project's aged slack report had the same order and printed +2.6 ps
  in this run; it now reads -0.9 ps, TNS -1.3 ps (``e07899d``).
- Slew: ``wire51151/A``'s net is wire-bound (its driver meets the limit,
  its load does not), so the repair sent it to be rerouted, but it kept
  its old guides and took its old route. Such nets now take new guides
  (``e07899d``).
- Setup: the repair left +10 ps in its view, and the reroute of the
  changed nets took up to 14.9 ps back on the bank write paths.

Own checks
----------

=====================  ======  ==================================================
check                  result  figure
=====================  ======  ==================================================
scan shift             pass    16 chains, after its self-test failed as it should
four-state reset       pass    on the final netlist
clock slew             pass    every clock pin within 50 ps at SS and FF, both
                               modes (r16: 1 pin at 50.1 ps)
trunk layers           fail    220 problems, 152 runs over the 0.5 um stub limit
                               (115 long escapes at a pin, 37 runs away from pins)
aged slack             fail    functional mode at SS aged (setup -4.9 ps; hold
                               -0.9 ps after the report's fix); FF fresh and shift
                               pass; crossings +4.8 ps FF, +32.2 ps SS
cells                  pass    SLVT 19.3% of cells, 16.0% of area; outline and
                               starting utilization
=====================  ======  ==================================================

Layout picture: ``r19_final.png`` (cells coloured by unit, from the final
database).
