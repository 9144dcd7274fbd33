Design review
=============

The plan was read by reviewers who had no part in writing it and got only
the requirements and the plan. Each finding gives the failing case, its
severity, the fix now in the design and the test or run that covers it. The
second table holds cases from a later reading of the plan. A test named here
is a run of the top-level testbench (``tb/gather_tb.sv``) or an assertion in
the RTL, unless it names a run record in ``runs/``.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A four-level descriptor (8-byte elements, counts 3, 5, 7, 4096,
       strides 512, 4096, 32768, 262144) needs three chained divisions and
       four products a line, so one engine takes 19 to 24 cycles and two
       give a line every 10 to 12 cycles against 8.
     - high
     - The index unit accepts a request every 4 cycles at any depth, with
       the divisions and products pipelined across requests.
     - ``+test=workload``: half its 512 lines use this descriptor, and the
       run gives ``line_cycles`` = 8 (commit ``044ff26``).
   * - R2
     - Descriptor T (8-byte elements, c0 = 3 with s0 = 24, c1 = 8 with
       s1 = 8): shadow line 0 is one memory line with runs of 24, 24 and 16
       bytes, five beats, so the line leaves at edge 10.
     - high
     - Runs extend across groups, and a fetch carries at most four runs and
       four beats, checked before a merge.
     - ``+test=latency`` over T and the contiguous cases gives
       ``return_cycles`` = 9 (commit ``044ff26``); the coalescer asserts at
       most four runs and four beats a fetch.
   * - R3
     - Two requests for line 0 of T with ``LANES`` = 4 put five runs into one
       open entry while no tag is free, and a record is lost.
     - high
     - The before-merge check of R2.
     - ``+test=random`` (both seeds): back-to-back reads of line 0 of T with
       ``mem_req_ready`` low for 20 cycles and with all 64 tags held; pass.
   * - R4
     - With only an output register and a registered ready, a fetch issued
       in the cycle in which ``mem_req_ready`` falls is lost, with its tag
       and slot.
     - high
     - A skid register ahead of the output register, issued into only while
       free.
     - ``+test=random`` (both seeds) with ``mem_req_ready`` low one cycle in
       every three to five; the bench checks that every tag is issued once
       and every line returns; pass.
   * - R5
     - Bank columns 112 um tall leave the request side 83 to 90% local
       density while the north side sits at 28%.
     - high
     - The banks form a block of two rows of two facing pairs, and the
       boundary between the halves follows the synthesized unit areas.
     - Placed density for each half in every run record (r01: south 60.0%,
       north 45.0%; r07: south 56.8%, north 42.1%), held by the CI
       floorplan check.
   * - R6
     - A second response for a tag still being placed is accepted, so its
       runs are placed twice and the tag is freed twice.
     - medium
     - The outstanding bit is set one edge after the memory controller
       takes the fetch and clears when the response is kept, so a response
       is kept only when its tag's fetch was taken at an earlier edge. The
       tag is freed after its last run is placed.
     - ``+test=errors``: the same tag repeated 1, 2, 4 and 16 cycles after
       the first; DROPS counts them exactly and every line is right; pass.
       ``+test=ordering``: a repeat while the tag's next fetch waits behind
       a low ``mem_req_ready``, and repeats at and one edge before the edge
       that takes that fetch, are dropped; pass (it failed on the RTL before
       ``6d4b90c``).
   * - R7
     - A flop behind a clock gate whose enable is low during reset is never
       reset.
     - medium
     - Every clock-gate enable includes its domain's reset.
     - ``tb/reset_x``: every flop starts at X, both resets are held for
       their minimum length, and no control output is unknown afterwards
       and no clock gate is closed during reset; pass on the RTL (in CI)
       and on the placed r03 netlist. The gate-level runs from random
       starts (sign-off ``gatesim``) come with the routed netlist.
   * - R8
     - The beat path was stated both with and without a bank input register.
     - medium
     - Record read and decode into the beat-control register in one cycle,
       then gather, align and bank setup in the next, with no bank input
       register.
     - ``+test=latency`` with one four-beat run (pass, within 9 cycles).
       After the clock tree (r04, SS aged) the worst setup paths of the
       design end at the bank ``wdata_in`` pins, -97.3 ps with the banks
       clocked 68 ps early; the banks now aim at the register mean. r06
       after the tree with cloned clock gates: 176 ``wdata_in`` endpoints
       miss, worst -61.0 ps; r06 at global route with the adopted flow:
       122, worst -64.2 ps; r07 at global route: 55, worst -49.4 ps; r08
       at global route: 87, worst -36.6 ps. r11 at sign-off: the bank
       write pins are no longer among the worst endpoints, which are the
       ``read_slot`` to ``fab_rsp_data`` paths (-88.4 ps); an aim of each
       bank's ``wclk`` at the registers that write it is proposed and not
       yet run. r16 at sign-off: 14 of the 64 endpoints that miss setup
       are ``wdata_in`` pins, from ``bc_sel`` and ``data_q`` in the
       crossbar, none of them the worst (-27.8 ps, ``read_slot``). r19,
       after the ECO stage's repair and reroute: the only three setup
       misses are ``wdata_in`` pins from the crossbar's ``bc_sel_lo``
       registers, worst -4.9 ps; the repair left +10 ps in its view and
       the reroute of the changed nets took up to 14.9 ps back (r18: one
       net to a bank write-data gate came back 6.5 fF heavier). r21,
       after the ECO stage's two rounds: one setup miss, the bank[1]
       ``wdata_in[46]`` pin from the crossbar's ``data_q[22]``, -0.5 ps;
       the second round's repair left +10 ps in its view, and the net of
       a buffer that it inserted routed with 20.0 fF of wire against
       14.9 fF estimated, which took 11.6 ps. r22 (the release run),
       with the slow repair estimating the nets that it changes with 1.3
       times the wire resistance and capacitance (``0eb38d5``) and
       repairing hold on plain estimates (``f34cf88``): setup met at SS
       aged, worst +7.1 ps, on the bank[5] ``wdata_in[21]`` pin from the
       crossbar's ``bc_sel_lo[5][3]``. Met.
   * - R9
     - A 16 um channel holding bank input registers, hold buffers and the
       align stage is 61 to 74% full before routing.
     - medium
     - No bank input registers. The banks' clock pins were tapped early,
       but setup does not allow it (R8), so they are clocked with the
       registers.
     - r04: the global route after the tree ends with no overflow, and the
       bank channel shows none (the congestion of the first attempt was
       beside the clock gates). Hold repair is withheld in r04; a trial
       with repair placed 13,000 buffers and stalled. r06: with the clock
       gates cloned, hold repaired under the fast role's derates and slew
       repaired after the re-stitch, the tree takes 1,050 hold buffers and
       global route 833 more, and global route ends with no overflow
       (the bank channel's own density after it was not measured). r05
       routed with no router violation. r07 (the adopted flow, from a
       clean checkout): 1,051 hold buffers after the tree and 503 at global
       route, no overflow (M2 57.2%, M3 59.6% of derated capacity), and
       89 router violations left after six detailed passes. r08: 219 and
       615 hold buffers, no overflow. r11, with the gated trees replaced
       by one level of leaf buffers: 112 hold buffers after the tree and
       21 at global route, no overflow (M2 57.2%, M3 59.0%), detailed
       routing in 44 minutes with one marker left at the west edge, away
       from the bank channel. r16: routed clean after nine detailed
       passes in 45 minutes (39.8 GB at its peak), with no marker left
       anywhere. r19: clean after eight passes (40.4 GB), and the ECO
       stage's reroute of the whole block clean after ten (38.0 GB). r21:
       clean after seven passes (39.1 GB), and each of the ECO stage's
       two reroutes clean after eight (38.2 GB). r22: the ECO stage's two
       reroutes clean after eight and nine passes (38.8 and 38.0 GB), on
       r21's routed database. Met for routing; the channel's own density
       was not measured.
   * - R10
     - ``clk`` and ``aclk`` come from separate ports and were timed at zero
       offset, so hold on every crossing was at risk.
     - medium
     - The SoC's 25 ps window is a source latency on ``aclk``, and only the
       request and acknowledge pair crosses.
     - The SDC carries the window as early and late source latency on
       ``aclk``, and a buffer chain at the ``aclk`` root balances the two
       trees at the crossings. r04 after the tree: clk to aclk hold +54.6 ps
       (SS aged) and +16.0 ps (FF fresh); aclk to clk -3.8 ps and -32.6 ps
       at the early end of the window, before hold repair. r05 at sign-off
       (no hold repair): clk to aclk met at both ends; aclk to clk -14.2 ps
       at FF at the early end. r06 at global route, after hold repair: no
       hold endpoint misses at FF or SS aged with both ends of the window
       in the SDC. r07 after the tree: the aclk registers came 45.3 ps
       before the clk side of the crossings, since the chain's links gave
       about 12 ps each and not the 22 ps assumed; r08 adds links until
       the gap is under 8 ps (3.7 ps), with no hold miss in the flow's
       report at global route. r07 routed and extracted (aged slack
       report): hold on both crossings is met at both ends of the window,
       worst +12.5 ps (FF, clk to aclk at the late end) and +51.4 ps at SS
       aged. r11 (r08's chain on the new tree, routed and extracted):
       met at both ends of the window, worst +3.7 ps (FF, clk to aclk at
       the late end) and +33.1 ps at SS aged. r16: met at both ends,
       worst +3.1 ps at FF (clk to aclk) and +31.1 ps at SS aged. r19,
       after the ECO stage: met at both ends, worst +4.8 ps at FF (clk to
       aclk at the late end) and +32.2 ps at SS aged. r21, after two ECO
       rounds: met at both ends, worst +3.4 ps at FF (clk to aclk at the
       late end) and +28.9 ps at SS aged. r22 (the release run): met at
       both ends, worst +3.6 ps at FF (clk to aclk at the late end) and
       +29.8 ps at SS aged. Met.

Later cases
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - With ``LANES`` = 4, 4-byte elements, c0 = 4 with s0 = 4 and c1 = 4
       with s1 = 32, the second group continues the first group's run by
       slot, element and stride, but starts at offset 32 instead of 16. An
       extension by those three tests alone places elements 4 to 7 from the
       wrong bytes with status OKAY.
     - high
     - A run extends only when its first source offset also equals the
       offset that the last run reaches next.
     - ``+test=patterns``: tiles whose rows share a memory line across a
       group boundary at each ``LANES`` from 3 to 6; pass. With the offset
       test removed in a scratch copy of the coalescer, six runs failed.
   * - S2
     - ``rst_n`` alone while the AXI4-Lite side waits for the clk side: the
       access is forgotten and the master hangs, and a toggle handshake
       repeats the last access after the reset.
     - high
     - A four-phase handshake with the clk-domain reset state visible on the
       aclk side; the interrupted access gets one SLVERR, and both sides are
       idle before a ready rises.
     - ``+test=resets`` (both seeds): ``rst_n`` alone started in each cycle
       of a commit, a staging write and an ID read gives exactly one SLVERR
       and no repeated access; pass.
   * - S3
     - The clock trunks of release 1.0 (r22) leave M6 and M7 in 245 runs,
       164 of them longer than the trunk report's 0.5 um stub limit: at
       the buffer pins, where other nets hold the tracks of the via climb
       or the router jogs on M2 to M5 beside the pin, and between pins,
       where a trunk dips to M5 under the power landings on M6. The
       requirements hand the block over with that report clean.
     - high
     - A metal-only ECO of the final database (``eco/trunk_eco.py``,
       ``make trunk``): the trunks are routed first and alone, every
       other net held, with M2 to M5 blocked but in a window at each trunk
       pin; their new wires then go into the final database, and the
       detailed router repairs the block in two passes, first with the
       trunks FIXED and then with them ROUTED (from r25; r24 routed the
       signal nets over the trunk pins again in scratch sessions).
     - r24 (``runs/r24_trunk_eco.rst``): the trunk report went from 245
       problems to 21 (19 runs over the limit, all long escapes at a
       pin), with no cell moved; but the ECO's database failed sign-off's
       routing and DRC checks where rerouted nets met held ones, and
       five data slew pins at SS. r25 (``runs/r25_trunk_repair.rst``),
       trial t25c: the repair cleared the router's violations and the
       slew pins (frozen, slack, electrical, clocks and drc pass), and
       the trunk report reads 40 problems, 31 over the limit; sign-off's
       routing check was not run on it. Open; release 1.0 stands.
   * - S4
     - Two builds from the same inputs at the same thread count give two
       databases, so a metal-only ECO cannot rest on a database that
       ``make`` builds again: release 1.0's rebuilds part from it at the
       clock tree stage.
     - medium
     - Every build stage runs with address-space layout randomisation off
       (``flow/stage.py``), and the Makefile pins each stage's thread
       count (8, and 12 for the detailed router).
     - r23 (``runs/r23_repeat.rst``): two builds of ``58d0ee0`` side by
       side were equal through placement and parted in the tree stage's
       repair (other database ids for the same cells); with the
       randomisation off, their clock tree databases were equal byte for
       byte, and their global-route databases equal in every object read
       (cells, places, ids, nets, guides, access points, global-route
       cell usage, DEF) though not as files. The route stage was not
       compared. Open for the route stage.
