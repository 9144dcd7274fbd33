r27: the mended RTL from synthesis (stopped after detailed routing)
===================================================================

``make final NUM_CORES=8`` in a clean clone, on ``29aea5e``: the RTL of
``6d4b90c`` with the coalescer's timing fix, and the trunk rule of
``a26b983``. Every stage was built anew (the build folder was empty). The
run was stopped after detailed routing, for the tracker fix below, so it
has no sign-off figures.

A first build on ``d38a3bc`` was stopped in its global-route stage. Its
repair started at -139.0 ps at SS on the clock-gate enable of the
coalescer's group register (``u_coalescer/cur_gate``) and stayed at
-114.4 ps. The free port entry had put ``fetch_done``, behind the
multiplexer of the port entry's run count in the tracker's
``fetch_ready``, in front of the free count and the stall. ``29aea5e``
registers the run count and ranks the port entry after the idle entries,
so ``fetch_done`` selects only at the end. Read with placement parasitics
and ideal clocks, the worst coalescer gate enable went from +110.6 ps
(the first build's clock tree database) to +227.2 ps (this build's
placement).

=====================  ===================  ===================
figure (SS aged)       first build          r27
=====================  ===================  ===================
clock tree, setup      -123.7 ps            -101.9 ps
clock tree, TNS        -46.9 ns             -2.5 ns
global route, before   -142.4 ps            -106.6 ps
global route, after    stopped              -94.6 ps, TNS -0.59 ns
global route, hold     --                   -20.3 ps
overflow               0                    0
=====================  ===================  ===================

After its repair the global-route stage leaves two setup endpoints, both
on the enable of the tracker's ``mem_req`` output register gate
(``u_tracker/out_gate``, -95.0 ps), whose enable comes from the
``mem_req_ready`` port.

Detailed routing then ended with 0 violations, 882,973 um of wire, in
1 h 43 min at 40.6 GB (beside a CI dry run). The ECO stage was started
on its database and stopped in its extraction.

The gate enable path, read on the routed database at SS aged with
propagated clocks and placement parasitics (the platform's wire values):

=============================  ===============  ===============
                               ``u_icg``        ``u_icg_clone_1``
=============================  ===============  ===============
gate cell                      ICGx4            ICGx8DC
gate clock arrival             356.0 ps         406.6 ps
its registers' clock arrival   432 ps           492 to 500 ps
library setup time             --               119.3 ps
enable slack                   -105.2 ps        -111.7 ps
=============================  ===============  ===============

The port's input delay is 590 ps after the reference register's clock
(469.2 ps), and the enable passes a port buffer, an OR2, an AO21 and a
repair buffer (about 115 ps with the port's driving cell). The gates lie
45 and 75 um from that logic. The clock-slew sizing of the clock tree
stage had made the clone an ICGx8DC, whose setup time is about twice an
ICGx4's. The enable logic is unchanged since release 1.0, whose layout
met it. A gate's clock leads its registers' clock, so an enable from a
port with a 590 ps budget has about 30 ps for its logic and wires.
Delaying the gates' clocks by 105 ps would move their registers, which
drive the ``mem_req`` output ports, as far (to about 537 and 600 ps);
that was not tried. ``7896025`` takes
the port out of the enable: the gate opens for a fetch held in the skid
register or being accepted, and ``mem_req_ready`` selects load or hold
at the registers' inputs. r28 builds that RTL.

The trunk rule gives 1,093 trunk nets on the clock tree database: 672
driven by a clock gate, 260 that drive clock gates, and 161 others (the
earlier report's 171 main tree nets). The guide lift of the global-route
stage moved 1,008 boxes of 103 of the 1,089 trunk nets of that stage
onto M6 and M7.

Not run on r27: the ECO stage (stopped), the trunk ECO, sign-off, the own
checks and the views.

.. image:: r27_placed.png

Placement of r27, cells coloured by unit (``flow/unit_boxes.py`` and
``flow/draw_placed.py``, the commands of ``make picture``, on its placed
database).
