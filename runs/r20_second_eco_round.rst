r20: a second ECO round on r19, by hand
=======================================

The ECO stage's four sessions, as the Makefile runs them, a second time
on r19's ECO output (its routed database before fill), with the stage's
files of ``e07899d``: the SDC read after the parasitics, and wire-bound
slew nets on new guides. The fill, final report and GDS steps of the flow
then ran by hand (ORFS ``do-5_3_fillcell`` to ``do-gds``) in a copy of
r19's build folder, and sign-off and the own checks ran there, with
``--record`` and with only the project's own rows left in its pending
list. This is a trial: it is not a ``make signoff`` from a clean checkout.
The Makefile now runs two rounds (``ECO_ROUNDS = 2``), which no whole run
has done yet.

Second round
------------

::

    eco: SS before repair: setup -4.9 ps, TNS -0.0 ns, hold -0.9 ps, 1 slew and 0 capacitance violations
    eco: 1194 clk port registers of 14795, mean clock latency 373.7 ps, limit 45.5 ps; 0 early, 0 clock buffers inserted
    eco: SS: 43 cells added or changed, 0 removed, 102 nets to reroute, 1 of them for slew at their loads
    eco: SS after repair: setup 10.0 ps, TNS 0.0 ns, hold 3.2 ps, 1 slew and 0 capacitance violations
    eco: FF before repair: setup 151.5 ps, TNS 0.0 ns, hold 1.7 ps, 0 slew and 0 capacitance violations
    eco: FF after repair: setup 151.5 ps, TNS 0.0 ns, hold 3.0 ps, 0 slew and 0 capacitance violations
    eco: 110 nets changed by repair, 59 of them within their old guides; 126099 nets keep their 1268648 guide boxes, 51 take new ones

The repair view's figures before repair now equal r19's sign-off exactly
(-4.9 ps, -0.9 ps, one slew pin). The detailed router cleared the block
in ten passes (36,199 / 6,631 / 5,217 / 224 / 17 / 3 / 3 / 1 / 1 / 0);
the four sessions took 48 min 43 s. The stage's view of the rerouted
database: setup +4.2 ps, hold +3.5 ps and no slew pin at SS aged, hold
+1.5 ps at FF fresh.

Sign-off
--------

::

    SIGNOFF PASS gather: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every group passes, with nothing on the pending list but the project's own
rows: setup +4.2 ps at SS aged, hold +1.5 ps (FF fresh), +12.6 ps (TT)
and +3.5 ps (SS aged), clk port skew within the limit at every corner,
clock slew 27.7 ps at TT, no data slew pin over the limit, routing, LVS and
DRC clean, power 126.3 mW and IR drop 1.11% (estimates). ``record`` is not
applicable in a ``--record`` run; its figures were not committed, and
``runs/signoff.csv`` stays r19's.

Own checks
----------

=====================  ======  ==================================================
check                  result  figure
=====================  ======  ==================================================
scan shift             pass    16 chains
four-state reset       pass    on the final netlist
clock slew             pass    every clock pin within 50 ps at SS and FF, both
                               modes
trunk layers           fail    227 problems (r19: 220)
aged slack             pass    setup +4.2 ps and hold +3.5 ps at SS aged, hold
                               +1.5 ps at FF fresh, both modes
cells                  pass    125,021 cells, SLVT 19.3% of cells and 16.0% of
                               area; outline and starting utilization
=====================  ======  ==================================================

The own checks ran with the Makefile's commands by hand, since the copied
build folder's stages carry no stamps of their own; the aged slack report
is main's, with the SDC read after the parasitics.
