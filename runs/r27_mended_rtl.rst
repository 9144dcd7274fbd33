r27: the mended RTL from synthesis (in progress)
================================================

``make final NUM_CORES=8`` in a clean clone, on ``29aea5e``: the RTL of
``6d4b90c`` with the coalescer's timing fix, and the trunk rule of
``a26b983``. Every stage was built anew (the build folder was empty). The
run had reached detailed routing when this record was written, so it
has no sign-off figures yet.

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
``mem_req_ready`` port. That path was not read further.

The trunk rule gives 1,093 trunk nets on the clock tree database: 672
driven by a clock gate, 260 that drive clock gates, and 161 others (the
earlier report's 171 main tree nets). The guide lift of the global-route
stage moved 1,008 boxes of 103 of the 1,089 trunk nets of that stage
onto M6 and M7.

Not yet run: detailed routing (it was running), the ECO stage, the trunk
ECO, sign-off, the own checks and the views.

.. image:: r27_placed.png

Placement of r27, cells coloured by unit (``flow/unit_boxes.py`` and
``flow/draw_placed.py``, the commands of ``make picture``, on its placed
database).
