r28: the tracker's gate enable fix, from synthesis (in progress)
================================================================

``make final NUM_CORES=8`` on ``7896025`` in the clone of r27, whose
build folder it shares: every stage from synthesis on was built anew,
since the RTL changed (the long-life view was kept by its stamp). The
RTL is r27's with the tracker's ``mem_req`` output register gate opened
by ``skid_valid | accept_fetch`` and ``mem_req_ready`` deciding load or
hold at the registers' inputs (r27's record gives the reason).

=========================  ===================  ===================
figure (SS aged)           r27                  r28
=========================  ===================  ===================
clock tree, setup          -101.9 ps            -50.2 ps
clock tree, TNS            -2.5 ns              -6.0 ns
global route, before       -106.6 ps            -81.2 ps
global route, after        -94.6 ps             -39.1 ps
global route, TNS after    -0.59 ns             -6.9 ns
global route, hold after   -20.3 ps             -21.2 ps
overflow                   0                    0
=========================  ===================  ===================

Stage times: synthesis and floorplan 4 min, placement 15 min, clock tree
24 min, global route 1 h 31 min.

The clock tree stage's setup repair ended at -23.9 ps, and its hold
repair (1,257 buffers) left -50.2 ps. The global-route stage's setup
repair ended at -18.0 ps on ``u_tracker/mem_req_addr[10]``; its hold
repair (348 buffers), design repair and legalisation then left -39.1 ps
with TNS -6.9 ns.

Read on its global-route database at SS aged with placement parasitics
(the platform's wire values, which are not the stage's), the failing
setup endpoints are mostly the ``cap_data`` registers behind the
``mem_rsp_data`` ports (81 of the first 400), whose inputs carry hold
buffers of up to 132 ps, and the ``mem_req_addr`` and ``mem_req_tag``
registers, now reached from ``mem_req_ready`` through the fanout of the
load select (-47.3 ps there, through a hold buffer on the port's net).
The port inputs' hold (0 ps minimum input delay) and setup (590 ps
budget) meet on the same paths; release 1.0's ECO met both on
``mem_rsp_data`` with +2.5 ps of hold.

The trunk rule gives 1,085 trunk nets at the global-route stage; the
guide lift moved 865 boxes of 91 of them onto M6 and M7.

Detailed routing ended with 0 violations, 885,296 um of wire, in
1 h 36 min at 39.9 GB.

Read on the routed database with the ECO stage's SS extraction (SS aged,
propagated clocks), before any ECO repair: setup -43.1 ps, TNS -9.1 ns,
hold -13.6 ps. The worst setup endpoints are ``fab_rsp_data`` output
registers of the assembly unit (-43.1 ps); the worst from an input port
are the ``mem_req_addr`` registers (-10.2 ps), whose path from
``mem_req_ready`` passes a hold buffer that the global-route stage put on
the port's net ahead of every load (30.5 ps), and whose clock (340.5 ps)
is 66 ps earlier than the port budget's reference register (406.6 ps).
The tracker's gate enable has +138.7 ps (placement parasitics).

The ECO stage's first round (setup repair at SS on 1.3 times the wire
estimates of the nets that it changes) ended at -40.7 ps on
``u_tracker/mem_req_addr[10]``, TNS -1.6 ns, hold +3.0 ps, and FF hold
+4.3 ps, then began its reroute. That start was stopped in the
reroute, on a reading of the estimate that proved wrong (the extracted
path is -8.8 ps; the estimate is the scaled one of the nets that repair
changed), and the stage was started again from the routed database.

Not yet run: the ECO stage's reroutes and second round (running when this
record was written), the trunk ECO, sign-off, the own checks and the
views.

Trunk ECO on r27's routed database
----------------------------------

To learn how the trunk ECO scales to the rule's nets, its plan and route
steps (``eco/trunk_eco.py trunks`` and ``route``, 8 threads) ran on r27's
routed database (not a final one):

- 1,089 trunk nets; 1,929 trunk pins with a free climb, 2,697 whose best
  climb is held by signal wires, 207 with every climb under power;
- 3,459 window nets, 4,835 windows in the M2 to M5 blockage;
- the trunk route took 1 h 4 min at 35 GB (release 1.0's 171 nets took
  13 min at 27 GB on 12 threads, r24), and left 2 violations and 1 held
  signal net for the repair passes.

The repair passes did not run (each takes the whole block, about 39 GB,
and the machine was routing r28).

.. image:: r28_placed.png

Placement of r28, cells coloured by unit (``flow/unit_boxes.py`` and
``flow/draw_placed.py``, the commands of ``make picture``, on its placed
database).
