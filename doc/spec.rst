Gather unit specification
=========================

The gather unit serves 64-byte reads of a shadow window for the memory-side
controller of a many-core SoC. Each shadow line maps, through one of 64
descriptors, onto up to 64 strided elements in memory. The unit walks the
descriptor's nested loops, merges the elements that share a memory line into
one 64-byte fetch, places the returned bytes into an assembly buffer and sends
the finished line back to the fabric. Apertures are read-only.

The block is hardened flat as ``gather`` on ASAP7 at 1.1 GHz (SS, 0.63 V,
100 C) on the long-life view. The SoC places eight copies, one beside each
memory controller. Every port, register and ordering rule that a user sees is
listed in the interface document (Gather unit interface). This document gives
the function, the units, the clocking, the floorplan and the sizes behind
them.

The RTL is frozen at commit ``e04fc4e``. From there on, a change to the
logic goes in as an ECO on the routed database, with its RTL as a patch, so
that the frozen RTL and scripts still rebuild the same database.

Normal operation
----------------

Software first writes a descriptor into the staging registers over AXI4-Lite
and commits it into one of the 64 table entries. A core then reads shadow line
``L`` of aperture ``a`` by sending ``fab_req_line = {a, L}`` with an id on the
fabric link. The unit looks up descriptor ``a``, finds the elements of line
``L``, fetches the memory lines that hold them, and returns the 64-byte line
with the request's id and a status. Lines return in completion order, not in
request order, and the fabric matches them by id.

Element mapping
~~~~~~~~~~~~~~~

A descriptor holds a base address ``B`` (48 bits), an element size
``S = 1 << size_log2`` bytes (1, 2, 4 or 8), and four loop levels ``k = 0..3``
with a count ``c_k`` (16 bits, at least 1) and a signed byte stride ``s_k``
(32 bits, two's complement). A descriptor with fewer than four levels sets the
unused counts to 1.

Element ``e`` of the aperture, for ``0 <= e < N`` with
``N = c0 * c1 * c2 * c3``, has the loop digits

.. code-block:: text

   e = i0 + c0 * (i1 + c1 * (i2 + c2 * i3)),   0 <= i_k < c_k

and the byte address ``A(e) = (B + i0*s0 + i1*s1 + i2*s2 + i3*s3) mod 2**48``.
Level 0 is the innermost loop.

A shadow line holds ``P = 64 / S`` elements. Line ``L`` holds elements
``e = L*P + j`` for ``j = 0..P-1``, and element ``j`` fills bytes
``j*S .. j*S+S-1`` of the line, in memory byte order. The first element index
of a line, ``E = L * P``, is at most 26 bits wide.

Because the base and the strides are multiples of ``S`` (checked at commit),
every element is naturally aligned and lies inside one 64-byte memory line.

Line status and data
~~~~~~~~~~~~~~~~~~~~

``fab_rsp_status`` takes one of four values. Exactly one applies, in the order
of the table.

======  ==========  ============================================================
value   name        condition and data
======  ==========  ============================================================
2'b01   DESC        descriptor ``a`` is not valid at lookup; all 64 bytes are 0
2'b10   RANGE       ``E >= N``, the line lies wholly past the end; all bytes 0
2'b11   MEMERR      an element ``e < N`` of the line lies in a memory line whose
                    response carried ``mem_rsp_error``; all bytes 0
2'b00   OKAY        every element ``e < N`` is placed; bytes of elements
                    ``e >= N`` (a partial last line) are 0
======  ==========  ============================================================

A line that ends with RANGE or DESC makes no memory fetch.

Descriptor format
~~~~~~~~~~~~~~~~~

The staging buffer holds a descriptor as eight 32-bit words, which are also
the 256 bits of the table entry (word ``w`` at bits ``32w+31 .. 32w``).

=====  =======  ========================================================
word   bits     field
=====  =======  ========================================================
0      31:0     base[31:0]
1      15:0     base[47:32]
1      18:16    size_log2 (0 to 3; 4 to 7 are rejected at commit)
1      31:19    reserved, written as 0, ignored
2      31:0     s0, signed bytes
3      31:0     s1
4      31:0     s2
5      31:0     s3
6      15:0     c0
6      31:16    c1
7      15:0     c2
7      31:16    c3
=====  =======  ========================================================

A commit is rejected (SLVERR, table entry unchanged) when the size field is
over 3, when a count is 0, or when the base or any of the four strides is not
a multiple of ``S``, including the stride of a level whose count is 1. The
reserved bits are stored as written and returned by a read back, and neither
the commit check nor the mapping reads them. The valid bit of each entry is a register outside the SRAM, cleared by
the clk-domain reset and by an invalidate.

Units and pipeline
------------------

Requests flow west to east through the south half of the die, and responses
flow east to west through the north half.

Front end (``gather_front``)
   A two-entry skid buffer takes ``fab_req``. A request is given a free slot
   (one of 64, one for each assembly line) and reads its descriptor from the
   64x256 SRAM, one read per request. A configuration access takes priority
   at the SRAM port, so a request waits one cycle behind it. The valid bit is
   read in the cycle of the SRAM read. The front end opens the slot in the
   assembly unit and passes the request, with its own copy of the
   descriptor, to the index unit. A request to an invalid entry passes with
   status DESC and no elements.

Index unit (``gather_index``)
   Computes ``E = L * P``, the loop digits of ``E`` and of the first element
   of each lane, the start addresses, and the step constants. It detects
   RANGE (the top digit ``E / (c0*c1*c2)`` is at least ``c3``). It also
   sequences the lanes: it loads a line into them, steps them one group a
   cycle and marks the last group of the line. Its rate and latency for each
   loop depth are given in section Index unit rate.

Generator lanes (``gather_lane``, ``LANES`` instances)
   Lane ``j`` produces elements ``j, j+LANES, ...`` of the line, one address
   a cycle. A step adds the digit vector of ``LANES`` to the lane's digits,
   with single-bit carries between the four digits, and adds the address
   delta that the carries select from a per-request table. A lane group is
   the ``LANES`` consecutive elements of one line that the lanes hold in one
   cycle. A group never spans two lines, and elements at ``e >= N`` are
   marked invalid, so the valid lanes of a group are always lanes
   ``0 .. count-1``.

Coalescer (``gather_coalescer``)
   Forms runs across the group and merges them into eight open entries. A
   run is a sequence of consecutive elements of one slot in one memory line
   whose source offsets advance by one constant stride. Each entry holds a
   line address and up to four run records. In one cycle the group's line
   addresses are compared with every open entry and with each other, hits
   merge, misses allocate, and a group that needs more free entries than
   exist stalls whole. This loop is one cycle because the next group depends
   on it. A group's first run extends the entry's last run only when it has
   the same slot, continues its element index, has the same stride, and its
   first source offset equals the offset that the last run would reach next.
   Otherwise it takes a new record. A fetch carries at most four runs and at
   most four beats in all, where a run of ``n`` bytes takes ``ceil(n/16)``
   beats. Both are checked before a merge. A group that would exceed either
   closes the entry and allocates a new one for the same line, so a
   misaligned contiguous stream fetches some memory lines twice. A closed
   entry stops matching and waits for issue.

   A group is accepted only when the number of free entries is at least the
   number of distinct memory lines among its valid lanes, whether those lines
   hit or not, and otherwise it stalls whole. The entry on the fetch port
   counts as free in the cycle in which the tracker takes it, so at
   ``LANES`` = 6 a group of six distinct lines finds its entries while the
   port keeps one fetch a cycle. A group with no valid
   lane is always accepted. Because a group needs at most ``LANES`` (at most
   6) of the 8 entries, and a stalled group writes nothing, the oldest entry
   can always issue and the unit cannot deadlock.

   In each cycle the issue candidate is the oldest valid entry that is not on
   the fetch port and was not written in the previous cycle. The candidate
   closes in that cycle, so no group merges into it and a group for the same
   line allocates a new entry. It moves onto the fetch port when the port is
   empty or the tracker takes the fetch that holds it. The issue decision
   therefore reads only registered state. Records are written into the entry
   one cycle after the merge.

Fetch tracker (``gather_tracker``)
   Holds 64 tags in a free list. At issue, the runs are written into the two
   128x64 record SRAMs (tag ``t`` owns words ``{t,0}`` and ``{t,1}`` of each,
   so four 64-bit records a fetch, two written a cycle) and the request goes
   to a skid register ahead of the ``mem_req`` output register. The tracker
   issues into the skid register only while it is free, judged from
   registered state, so a fall of ``mem_req_ready`` never strands a fetch.
   The output register's clock gate opens for a fetch in the skid register
   or one being accepted, and ``mem_req_ready`` decides at the registers'
   inputs whether it loads or holds, so that the port, with its 590 ps
   input budget, feeds no clock-gate enable.
   Responses are captured in a register against the east edge, behind a
   ``mem_rsp_ready`` flop and ahead of a four-entry response queue. A
   response whose tag is not outstanding (stray or repeated) is accepted,
   dropped and counted. A tag's outstanding bit is set from the registered
   ``mem_req`` handshake, one edge after the memory controller takes the
   fetch, and a response is judged in the cycle after its own handshake, so
   it is kept only when its tag's fetch was taken at an earlier edge. The
   bit clears when the response is kept, and the tag returns to the free
   list after its last run is placed.

Placement crossbar (``gather_xbar``)
   Moves one beat a cycle, up to 16 bytes of one run. In the cycle after the
   record read, the record is decoded into per-byte selects in the
   beat-control register, beside a response data register. In the next cycle
   a gather stage picks 16 bytes from the 512-bit response, an align stage
   places them on the up to three 8-byte banks that the destination window
   covers, and the result drives the bank write pins directly, with no bank
   input register.

Assembly buffer and line return (``gather_assembly``)
   Eight 64x64 two-port banks with bit masks. Bank ``b`` holds bytes
   ``8b .. 8b+7`` of all 64 lines. For each slot the unit keeps the id, the
   element size, the emitted and placed element counts, a walk-done flag and
   the status. A line is complete when its walk is done and every emitted
   element is placed. A complete line is read from all eight banks at once,
   bytes of elements past ``N`` and every byte of an error line are forced to
   0, and the line is registered at the west edge. When several lines are
   complete, the lowest complete slot above the slot picked last leaves
   first, else the lowest complete slot. A complete line therefore leaves
   after at most 63 other lines. The slots above the last pick are held in a
   register, so the pick starts from flops.

Configuration (``gather_csr``)
   The AXI4-Lite slave runs on ``aclk``. Status, counters, the valid bits and
   the 256-bit staging buffer are clocked by ``clk``. The only paths between
   the clocks are a request and acknowledge pair of registers with one
   32-bit write word and one 32-bit read word, and the clk-domain reset
   state, all timed as synchronous paths. A commit checks the staged
   descriptor and writes it into the table in one SRAM write.

Unit boundaries
~~~~~~~~~~~~~~~

Every unit boundary is a set of named vectors at the top level. All are
clocked by ``clk`` except the AXI4-Lite side of ``gather_csr``.

=====================  =====================  ==================================================
from                   to                     signals
=====================  =====================  ==================================================
gather_csr             gather_front           ``desc_cmd_valid``, ``desc_cmd_op[1:0]`` (0 commit,
                                              1 invalidate, 2 read back), ``desc_cmd_index[5:0]``,
                                              ``desc_cmd_data[255:0]``; held until done
gather_front           gather_csr             ``desc_cmd_done`` (one cycle), ``desc_rdata[255:0]``
                                              (with done), ``desc_valid[63:0]``
gather_front           gather_index           ``look_valid``, ``look_ready``, ``look_slot[5:0]``,
                                              ``look_line[19:0]``, ``look_desc[255:0]``,
                                              ``look_invalid``
gather_front           gather_assembly        ``open_valid``, ``open_slot[5:0]``, ``open_id[7:0]``,
                                              ``open_size[1:0]`` (with each index hand-off)
gather_assembly        gather_front           ``free_valid``, ``free_slot[5:0]`` (line has left)
gather_index           gather_lane (each)     ``lane_load``, ``lane_step``, per-request start and
                                              step constants (internal to the request side)
gather_index, lanes    gather_coalescer       ``grp_valid``, ``grp_ready``, ``grp_slot[5:0]``,
                                              ``grp_size[1:0]``, ``grp_elem[5:0]`` (element of
                                              lane 0), ``grp_count[2:0]`` (valid lanes),
                                              ``grp_last``, ``grp_status[1:0]``,
                                              ``elem_addr[48*LANES-1:0]``
gather_coalescer       gather_assembly        ``emit_valid``, ``emit_slot[5:0]``,
                                              ``emit_count[2:0]``, ``emit_last``,
                                              ``emit_status[1:0]`` (one per accepted group)
gather_coalescer       gather_tracker         ``fetch_valid``, ``fetch_ready``,
                                              ``fetch_line[41:0]``, ``fetch_runs[2:0]``,
                                              ``fetch_record[255:0]``
gather_tracker         gather_xbar            record, tag, error and response data (internal
                                              to the response side)
gather_xbar            gather_assembly        ``bank_wen[7:0]``, ``bank_waddr[5:0]``,
                                              ``bank_wdata[511:0]``, ``bank_wmask[511:0]``;
                                              ``place_valid``, ``place_slot[5:0]``,
                                              ``place_count[6:0]``, ``place_error``
gather_tracker         gather_csr             ``drop_pulse``, ``memerr_pulse``
gather_assembly        gather_csr             ``line_pulse``, ``error_line_pulse``, ``busy``
=====================  =====================  ==================================================

``place_valid`` is asserted in the cycle in which the last beat of a run
drives the bank write pins, and its count is the run's element count. The
assembly unit counts it at the same edge as the bank write.

Run record
~~~~~~~~~~

A run record is 64 bits, four to a fetch, written into the record SRAMs.

=======  ===========  ==========================================================
bits     field        meaning
=======  ===========  ==========================================================
5:0      slot         assembly line
11:6     dst_elem     element index in the shadow line of the run's first element
17:12    src_offset   byte offset of the first element in the memory line
24:18    stride       signed byte step between elements in the memory line
31:25    count        elements in the run, 1 to 64
33:32    size_log2    element size
36:34    beats        ``ceil(count * S / 16)``, 1 to 4
37       valid        the record holds a run
63:38    reserved     0
=======  ===========  ==========================================================

Line return
-----------

Without contention, a line leaves at most 9 cycles after its last response is
accepted. Edge 0 is the ``clk`` edge at which ``mem_rsp_valid`` and
``mem_rsp_ready`` are both high for that response, and the line leaves at the
edge at which ``fab_rsp_valid`` and ``fab_rsp_ready`` are both high. Because a
fetch carries at most four beats, this holds for every last response.

======  ===========================================================
edge    event
======  ===========================================================
0       response captured
1       record address registered in the record SRAM
2       record decoded into the beat-control register
3 to 6  beats gathered, aligned and written into the banks
7       slot read address registered in the banks
8       line registered at the output
9       line leaves
======  ===========================================================

A fetch with fewer beats finishes earlier. The slot read is requested from
the beat-control register when it holds the slot's last beat.

Index unit rate
---------------

The index unit accepts a request every 4 cycles at any loop depth, which is
the placement floor of a full line (64 bytes at 16 bytes a cycle). Every
request runs through all four levels, so the latency is the same at every
depth. A line then takes ``ceil(n / LANES)`` group cycles for ``n`` elements,
one a cycle while the coalescer takes groups, and the lanes load the next
line's start state while they walk the current one, so they never idle
between lines while requests wait.

Four division engines take requests in turn. Each divides ``E`` by ``c0``,
that quotient by ``c1`` and that by ``c2``, 2 quotient bits a round, and is
held for 16 cycles. Two Booth multipliers then form the start address and
the three wrap deltas ``s[k+1] - c[k]*s[k]`` in four cycles, and a start
stage steps the first element of each lane in the mixed radix of the
counts.

=========  =====================================================
LANES      cycles from the look hand-off to the first lane group
=========  =====================================================
3          22
4          23
5          23
6          23
=========  =====================================================

The front end adds 3 cycles from the fabric handshake to the look hand-off
when it is idle.

Sizes and margins
-----------------

The main sizes follow from the rates and the link budgets.

- One fetch issues and one response beat is placed per cycle, so a line of
  eight scattered 8-byte elements needs eight fetches and eight one-beat
  responses and completes every 8 cycles once the pipeline is full, at every
  ``LANES`` from 3 to 6. Lines of 16 scattered 4-byte and 64 scattered 1-byte
  elements take 16 and 64 cycles.
- Lines whose elements share memory lines can run below these rates where
  the coalescer stalls a group: 8-byte elements in pairs (four fetches a
  line) take 5 cycles a line at ``LANES`` = 3, where the index unit allows 4,
  and 4 cycles at ``LANES`` = 6.
- The 64 tags cover a memory latency of about 60 cycles at one fetch a cycle.
  Beyond that, issue stalls on the free list and the line rate falls in
  proportion.
- The 64 slots hold the lines in flight. With the index unit's latency
  (section Index unit rate) and a 60-cycle memory latency, a line holds its
  slot for about 100 cycles, so 64 slots sustain one line every 1.6 cycles,
  well above the 8-cycle rate of scattered lines.
- The memory link leaves 909 - 30 - 590 = 289 ps to capture a response, so the
  capture register sits against the east edge and ``mem_rsp_ready`` is a flop.
  A ready flop falls one cycle after the queue fills, so the response queue
  holds four entries: the responses that can arrive while the fall takes
  effect, with one to spare.
- The slow corner's setup budget is 909 ps less 30 ps of uncertainty, 879 ps,
  against late cell delays of 1.05 x 1.06 = 1.113 (1.10 x 1.06 = 1.166 on the
  typical-only macro views) and 1.05 on nets. Port paths have 289 ps inside
  the block on the memory link, 469 ps on the fabric link and 878 ps on
  AXI4-Lite, counted from the mean clock arrival at the port registers.
- Every macro input needs 50 ps of hold at every corner.

Clocking
--------

``clk`` runs at 1.1 GHz (909 ps) and ``aclk`` at 550 MHz (1818 ps). The SoC
divides ``aclk`` from ``clk``, so ``aclk`` rises with every other rising edge
of ``clk``, and delivers it within 25 ps of ``clk`` at the ports, early or
late. There are no asynchronous clocks. Both clocks are created at their
ports with rising edges aligned at time zero, the 25 ps window is a source
latency on ``aclk``, and the pair is timed as synchronous in both directions.
In scan shift both clocks run at 100 MHz.

The clock trees are built as follows.

- A buffer at the ``clk`` pin and a repeater keep the port net short, and
  the tree is built from the ``clk`` and ``aclk`` roots alone, without
  insertion delay at the clock gates. A clock gate's pin is therefore
  clocked at the depth of the ungated registers. Each gate drives its
  registers directly where it has at most 8 of them, and otherwise through
  one level of leaf buffers of at most 8 registers each.
- The macros leave the clock net while the tree is built. Each then gets a
  buffer of its own, fed from the ungated register tree at the net whose
  arrival comes nearest to the mean register arrival. The banks were first
  aimed 40 ps early for hold at their inputs (R9), but their write paths
  need the time (R8), so they aim at the mean like the other macros.
- The ``aclk`` tree gets a buffer chain at its root that brings its registers
  to the mean arrival of the ``clk`` registers in the configuration unit,
  which hold the other end of every crossing (R10).
- The trunk nets of both trees run from the root to the last buffer level
  and are routed on M6 and M7. A trunk net is reached from a clock port
  through buffers, inverters and clock gates, and drives only those. This
  takes in the net from each clock gate to its leaf buffers and a tree net
  that drives only clock gates. Leaf nets, which drive registers or macros,
  take the signal layers.
- Clock slew is at most 50 ps at SS at every clock-tree pin.

Resets
------

Each reset input passes through a two-flop synchronizer in its own domain,
and every flop has a synchronous reset. Every clock-gate enable includes its
domain's reset, so that the flops behind a gate see the reset.

``rst_n`` resets the ``clk`` domain. It clears the valid bits, drops all work
(slots, tags, fetches in flight, lines not yet returned) and clears the
counters and the staging buffer. The descriptor SRAM keeps its content, so a
read back after the reset returns the entry as last written (unknown after
power-up). While it acts, ``fab_req_ready``, ``mem_rsp_ready``,
``mem_req_valid``, ``fab_rsp_valid`` and every AXI4-Lite ready output are
low. An AXI4-Lite access that the clk-domain reset
interrupts gets exactly one response, SLVERR, and its effect is lost, so the
master never hangs and no access is repeated. The SoC must reset the memory
controller's side of the link together with ``rst_n``, so that no response to
a fetch from before the reset arrives after it.

``aresetn`` resets the ``aclk`` domain alone, which is the AXI4-Lite slave. It
drops any access in progress without a response, as the AXI protocol expects
of a master that is reset together with the slave. The descriptors, the
staging buffer, the counters and the fabric and memory traffic are not
disturbed. A command that the slave has already passed to the clk side
completes there. The slave accepts no new access until the clk side has
returned its half of the handshake to idle.

Minimum reset lengths:

=========  ==========================  ==========================================
reset      minimum asserted length     what it must cover
=========  ==========================  ==========================================
rst_n      8 ``clk`` cycles            two synchronizer stages, one cycle of
                                       synchronous reset, and two ``aclk`` cycles
                                       for the AXI4-Lite side to see it and close
                                       the interrupted access
aresetn    4 ``aclk`` cycles           two synchronizer stages, one cycle of
                                       synchronous reset, and one ``aclk`` cycle
                                       for the clk side to drop its acknowledge
=========  ==========================  ==========================================

Test
----

Every flop becomes a scan flop after synthesis, and 16 chains are stitched by
placement. ``scan_en`` selects shift and is the test enable of every clock
gate. ``test_mode`` makes the reset inputs drive the synchronized resets
directly, so that the resets are controllable during test. A chain never mixes
the two clock domains and never ends on a synchronizer's first stage.
``scan_out`` is driven low in the RTL and taken over by the chains.

Floorplan
---------

The outline is a rectangle of width to height 2:3 at 52% starting
utilization, fixed at RTL freeze (commit ``e04fc4e``) from that netlist. We
derived it as follows:

- the synthesized netlist holds 13,481.8 um2 of cells, before scan swap and
  repair, and the 11 macros take 3,990.5 um2;
- at 52% the core needs (13,481.8 + 3,990.5) / 0.52 = 33,600.6 um2;
- the core lies four rows (1.08 um) inside the die on every side, and the
  die's sides are whole 0.27 um steps, so the die is 2 x 281 by 3 x 281
  steps, 151.74 x 227.61 um;
- the core is then 149.58 x 225.45 um (33,723 um2), and the starting
  utilization is 51.8%.

The floorplan generator holds this outline and still reports the one that
the current netlist asks for. The request side
(front end, index unit, lanes, coalescer, tracker issue) takes the south half
and the response side (capture, queue, crossbar, assembly, return) the north
half, with the boundary set from the unit areas of the synthesized netlist.

================  =====================  ==============================================
macro             count, size            place
================  =====================  ==============================================
descriptor SRAM   1, 33.25 x 46.8 um     south edge, west half, pins facing east
record SRAMs      2, 8.36 x 33.6 um      on the boundary between the halves in the east,
                                         pins facing west toward the tracker
assembly banks    8, 8.36 x 28.0 um      north half, west of centre, in two rows of two
                                         facing pairs (MY, channel, R0)
================  =====================  ==============================================

Every macro keeps R0 or MY, so its M4 pins are reached along the preferred
direction. The fabric link is on the west edge, the memory link on the east
edge, AXI4-Lite on the south edge, and clocks, resets and test on the north
edge. Signals use M1 to M7, and M8 and M9 carry power.

The power grid has M1 and M2 follow-pin rails, M5 straps over cells (a
pair every 5.4 um) and over macros (a pair every 1.8 um), M8 straps 0.6 um
wide with a pair every 4 um, and M9 straps with block pins on M9. M6 and M7
carry only via landings, so they stay free for signals and clock trunks.

The ``clk`` tree is an H-tree of buffers whose trunk nets, from the root to
the last buffer level, are routed on M6 and M7. Macro clock pins hang on the
register tree. The ``aclk`` tree is built to the ``clk`` tree's insertion
delay at the crossing registers. Clock slew is at most 50 ps at every clock
pin at SS, and data slew at most 100 ps.
