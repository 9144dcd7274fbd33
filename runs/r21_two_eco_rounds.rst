r21: a whole run with two ECO rounds
====================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on ``757eafe``, in a
fresh checkout of the repository with its build folder under
``/var/cache``. Synthesis, floorplan and placement had been built in that
build folder by ``make route`` on ``aa669c7`` and were kept by their
stamps: the commits between change only the pending list and the ECO
rule of the Makefile, which none of those stages reads. The clock tree,
global route, detailed route, the ECO stage with its two rounds, the
final stage, sign-off and the own checks ran in this run, the ECO stage
for the first time with ``ECO_ROUNDS = 2``.

A first try on ``8c4691a`` stopped at the ECO stage after 0 s: the
rounds loop's shell variables were expanded by make's recipe shell, not
by the stage's own, so the loop read round -1 (``[: -le: unexpected
operator``). ``757eafe`` escapes them; the loop was then run with a stub
``openroad`` and gave rounds 1 and 2 in order, and ``ECO=0`` passed the
routed database through. The stages up to detailed routing were kept by
their stamps from the first try.

Times and memory
----------------

=============================  ==============  =======================
stage                          time            peak memory
=============================  ==============  =======================
clock tree                     12 min 45 s     --
global route and its repair    42 min 46 s     --
detailed route                 48 min 6 s      39.1 GB
ECO stage, two rounds          1 h 58 min      38.2 GB (its routers)
final stage                    7 min 2 s       --
sign-off                       about 52 min    --
own checks                     about 22 min    --
=============================  ==============  =======================

The clock tree and the first 13 minutes of global route ran beside a CI
dry run. From 03:45 sign-off's routing check ran beside the detailed
router of the trial below; memory ran out (5.6 GB of swap in use), and
the trial's router was held (stopped and continued) for 3 minutes until
the routing check had passed. The route
stage's detailed router ran seven passes (36,811 / 6,512 / 5,059 / 224 /
3 / 3 / 0) in 41 min 49 s. Each ECO round took about an hour: about
10 minutes of repair and guides, then the detailed router (round 1:
36,788 / 6,386 / 4,922 / 208 / 11 / 1 / 1 / 0 in 43 min 57 s; round 2:
36,819 / 6,355 / 4,912 / 238 / 11 / 1 / 1 / 0 in 45 min 13 s).

ECO stage
---------

::

    round 1
    eco: SS before repair: setup -27.0 ps, TNS -0.4 ns, hold 6.6 ps, 2 slew and 0 capacitance violations
    eco: port register u_clk_reset_sync/stage_last$_DFF_P_ at 42.7 ps before the mean reaches 3280 endpoints; left alone
    eco: port register u_tracker/memerr_pulse$_SDFF_PP0_ from 58.8 to 19.3 ps before the mean of 374.0 ps
    eco: SS: 220 cells added or changed, 0 removed, 476 nets to reroute, 0 of them for slew at their loads
    eco: SS after repair: setup 10.0 ps, TNS 0.0 ns, hold 3.0 ps, 0 slew and 0 capacitance violations
    eco: FF before repair: setup 151.6 ps, TNS 0.0 ns, hold -1.7 ps, 0 slew and 0 capacitance violations
    eco: FF after repair: setup 151.6 ps, TNS 0.0 ns, hold 3.0 ps, 0 slew and 0 capacitance violations
    eco: 486 nets changed by repair, 215 of them within their old guides; 125818 nets keep their 1265078 guide boxes, 271 take new ones
    round 2
    eco: SS before repair: setup -12.8 ps, TNS -0.0 ns, hold 0.2 ps, 0 slew and 0 capacitance violations
    eco: SS: 61 cells added or changed, 0 removed, 138 nets to reroute, 0 of them for slew at their loads
    eco: SS after repair: setup 10.0 ps, TNS 0.0 ns, hold 3.3 ps, 0 slew and 0 capacitance violations
    eco: FF before repair: setup 151.8 ps, TNS 0.0 ns, hold 2.1 ps, 0 slew and 0 capacitance violations
    eco: FF after repair: setup 151.8 ps, TNS 0.0 ns, hold 3.1 ps, 0 slew and 0 capacitance violations
    eco: 142 nets changed by repair, 69 of them within their old guides; 126043 nets keep their 1268472 guide boxes, 73 take new ones

The first round's reroute took setup from the repair's +10.0 ps to
-12.8 ps (r19's one round: -4.9 ps), so the route stage's database and
its first round are not those of r19, though the inputs are the same.

Sign-off
--------

::

    SIGNOFF FAIL gather (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, record
    fail setup/func/SS: -0.000516 ns (at least 0), u_xbar/data_q[22]$_DFF_P_/QN to u_assembly/u_bank[1].u_rf/u_macro/wdata_in[46]; 1 of 32126 endpoints miss, by 0.000516 ns in all

The run was started with the pending list holding only the project's own
rows, since r20 had met setup, so the one setup miss failed the run
rather than leaving it open. ``runs/signoff.csv`` comes from this run.
Every other group passes.

=========================================  ====================  ====================
figure                                     r19                   r21
=========================================  ====================  ====================
setup at SS aged                           -4.9 ps, 3 endp.      -0.5 ps, 1 endp.
hold, SS aged / TT / FF                    -0.9 / +11.3 / +1.7   +5.2 / +13.0 / +2.8 ps
clk port skew, SS / TT / FF                43.0 / 27.2 / 19.2    41.8 / 26.3 / 18.3 ps
data slew pins over, SS / TT / FF          1 / 0 / 0             0 / 0 / 0
clock slew at TT (sign-off)                28.5 ps               29.5 ps
router markers, LVS, DRC                   0, clean, clean       0, clean, clean
power, IR drop (estimates)                 126.3 mW, 1.11%       126.3 mW, 1.11%
placed cells, cell area                    125,004, 17,051 um2   124,987, 17,050 um2
=========================================  ====================  ====================

Why setup missed
----------------

The second round's repair left +10.0 ps in its view, and the reroute
took 10.5 ps of it on one path. Its view is the extracted parasitics of
every net that repair left alone and the placement estimate of every net
that it made or changed. Read that way on the rerouted database (the
changed nets taken out of its SPEF), the path reads +11.1 ps; with every
net extracted it reads -0.5 ps. Stage by stage, 11.6 ps of the difference
lies on one net: ``u_xbar/wire62703``, a BUFx12f that the repair
inserted, drives 14.9 fF on its estimate and 20.0 fF routed, and the
slew at its load ``_34543_/B1`` goes from 50.8 to 71.4 ps. Over the
second round's 142 changed nets the routed wire capacitance is 14% above
the estimate in all; the ratio's median is 1.08, its 75th percentile
1.23 and its 90th 1.33. r18 saw the same on a resized cell's net (6.5 fF
heavier).

Fix, after this run (``0eb38d5``): the slow role's repair session scales
the signal wire resistance and capacitance of its placement estimates by
``ECO_ESTIMATE_SCALE`` = 1.3, which covers nine in ten of those nets;
every net that repair leaves alone keeps its extracted parasitics. The
fast role's hold repair keeps the plain estimates, since heavier wires
would hide hold misses. Read with the scaled estimates on the rerouted
database, the path reads -5.4 ps, 4.9 ps below its routed -0.5 ps,
where the plain estimate read +11.1 ps. No whole run has used it yet.

Own checks
----------

``make signoff`` ran the scan shift check on r21's final database
(passed, after its self-test failed as it should). While the run went on,
the ECO stage's fix (``0eb38d5``) was committed in the same checkout, so
the next step's dependency on ``final`` found ``flow/eco.tcl`` changed
and started the ECO stage again, which removed r21's ECO work folder
(its round databases and logs; the lines above were read before). It was
stopped in its first round's guide session, before it wrote any database
that a later stage reads: ``final.odb``, the final GDS, SPEF and netlist
are r21's, dated before the restart. The other five own checks then ran
with the Makefile's own commands on that database, with ``make -o final``
so that no stage was rebuilt.

=====================  ======  ==================================================
check                  result  figure
=====================  ======  ==================================================
scan shift             pass    16 chains, after its self-test failed as it should
four-state reset       pass    on the final netlist
clock slew             pass    every clock pin within 50 ps at SS and FF, both
                               modes
trunk layers           fail    235 problems, 154 runs over the 0.5 um stub limit
                               (117 long escapes at a pin, 37 runs away from
                               pins); aclk and clk port chains clean
aged slack             fail    functional mode at SS aged (setup -0.5 ps, the
                               sign-off miss); hold +5.2 ps at SS aged; FF fresh
                               and shift pass; crossings +3.4 ps FF, +28.9 ps SS
cells                  pass    124,987 cells, SLVT 19.3% of cells and 16.0% of
                               area; outline and starting utilization
=====================  ======  ==================================================

Each self-test failed as it should. The scan shift check took 6 minutes
in ``make signoff``; the other five took 16 minutes.

Layout picture: ``r21_final.png`` (cells coloured by unit, from the final
database).
