Gather unit interface
=====================

The gather unit has three links and a test port. Every output is driven from
a flop, and every input goes to a flop, except ``mem_req_ready`` and
``fab_rsp_ready``, which also control the load of their own output register.
Every port is synchronous to ``clk`` except the AXI4-Lite port, which is
synchronous to ``aclk``.

Ports
-----

Clocks, resets and test (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  ====  =====  ==========================================================
port              dir   width  meaning
================  ====  =====  ==========================================================
clk               in    1      core clock, 1.1 GHz
aclk              in    1      AXI4-Lite clock, ``clk`` divided by 2, within 25 ps of it
rst_n             in    1      clk-domain reset, active low, at least 8 ``clk`` cycles
aresetn           in    1      aclk-domain reset, active low, at least 4 ``aclk`` cycles
test_mode         in    1      1 in every test mode, 0 in functional operation
scan_en           in    1      1 during scan shift
scan_in           in    16     scan chain inputs
scan_out          out   16     scan chain outputs
================  ====  =====  ==========================================================

Fabric link (west edge)
~~~~~~~~~~~~~~~~~~~~~~~

================  ====  =====  ==========================================================
port              dir   width  meaning
================  ====  =====  ==========================================================
fab_req_valid     in    1      a line read is offered
fab_req_ready     out   1      the unit takes it at this edge
fab_req_line      in    26     aperture [25:20], shadow line [19:0]
fab_req_id        in    8      returned with the line
fab_rsp_valid     out   1      a line is offered
fab_rsp_ready     in    1      the fabric takes it at this edge
fab_rsp_data      out   512    byte ``b`` of the line at bits ``8b+7 .. 8b``
fab_rsp_id        out   8      the request's ``fab_req_id``
fab_rsp_status    out   2      OKAY 0, DESC 1, RANGE 2, MEMERR 3
================  ====  =====  ==========================================================

Memory link (east edge)
~~~~~~~~~~~~~~~~~~~~~~~

================  ====  =====  ==========================================================
port              dir   width  meaning
================  ====  =====  ==========================================================
mem_req_valid     out   1      a 64-byte line read is offered
mem_req_ready     in    1      the memory controller takes it at this edge
mem_req_addr      out   42     byte address bits [47:6] of the line
mem_req_tag       out   6      returned with the response; every fetch is for a memory line
                               that holds an element ``e < N`` of a line in flight
mem_rsp_valid     in    1      a response is offered
mem_rsp_ready     out   1      the unit takes it at this edge
mem_rsp_tag       in    6      the request's tag
mem_rsp_data      in    512    byte ``b`` of the memory line at bits ``8b+7 .. 8b``
mem_rsp_error     in    1      the read failed, and the data is not used
================  ====  =====  ==========================================================

AXI4-Lite slave (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port follows AXI4-Lite with a 12-bit word address (``cfg_awaddr`` and
``cfg_araddr`` carry bits [11:2]) and 32-bit data. There is no ``PROT``
signal. ``cfg_bresp`` and ``cfg_rresp`` are OKAY (2'b00) or SLVERR (2'b10).

================  ====  =====  ==========================================================
port              dir   width  meaning
================  ====  =====  ==========================================================
cfg_awvalid       in    1      write address valid
cfg_awready       out   1      write address taken
cfg_awaddr        in    10     word address
cfg_wvalid        in    1      write data valid
cfg_wready        out   1      write data taken
cfg_wdata         in    32     write data
cfg_wstrb         in    4      byte strobes
cfg_bvalid        out   1      write response valid
cfg_bready        in    1      write response taken
cfg_bresp         out   2      write response
cfg_arvalid       in    1      read address valid
cfg_arready       out   1      read address taken
cfg_araddr        in    10     word address
cfg_rvalid        out   1      read data valid
cfg_rready        in    1      read data taken
cfg_rdata         out   32     read data
cfg_rresp         out   2      read response
================  ====  =====  ==========================================================

Registers
---------

Byte addresses are given. Every register is 32 bits. An access to an address
not in the table, and a write to a read-only register, answer SLVERR and have
no effect. Reads of a write-only register return 0 with OKAY. Bits outside a
register's fields read 0. COMMAND ignores every bit outside [5:0] and [9:8].

=======  ==========  ====  ==================================================================
offset   name        type  fields
=======  ==========  ====  ==================================================================
0x000    ID          RO    32'h4741_0100
0x004    CONFIG      RO    [7:0] ``LANES``, [15:8] 64 descriptors, [23:16] 64 slots,
                           [31:24] 64 tags
0x008    STATUS      RO    [0] busy (a slot is in use)
0x010    DROPS       RO    [15:0] responses dropped as stray or repeated, saturating
0x014    MEMERRS     RO    [15:0] error responses to outstanding fetches, saturating; a
                           dropped response counts in DROPS only
0x018    LINES       RO    lines returned, wrapping
0x01C    ERRLINES    RO    [15:0] lines returned with a status other than OKAY, saturating
0x020    STAGE0 ..   RW    descriptor word 0 to 7 (see the specification, section
0x03C    STAGE7            Descriptor format), byte strobes apply
0x040    COMMAND     WO    [5:0] entry, [9:8] operation: 0 commit, 1 invalidate,
                           2 read back into the staging buffer, 3 reserved (SLVERR)
0x044    VALID_LO    RO    valid bits of entries 31 to 0
0x048    VALID_HI    RO    valid bits of entries 63 to 32
=======  ==========  ====  ==================================================================

A write to COMMAND must have all four strobes set, or it answers SLVERR with
no effect. A commit whose staged descriptor fails the checks of the
specification (section Descriptor format) answers SLVERR and leaves the entry
and its valid bit as they were. A good commit writes the entry, sets its valid
bit, and answers OKAY after the SRAM write, so a request that reaches the
lookup after ``cfg_bvalid`` rises sees the new descriptor. An invalidate
clears the valid bit. A read back copies the entry, valid or not, into the
staging buffer. ``rst_n`` clears the valid bits. The descriptor SRAM keeps its
content, so a read back after the reset returns the entry as last written
(unknown after power-up). The counters are cleared by the clk-domain reset
only.

A read returns STATUS or a counter as it stands at one ``clk`` edge between
its address handshake and its response. LINES and ERRLINES count a line at
the edge after its ``fab_rsp`` handshake, and DROPS and MEMERRS count a
response two edges after its ``mem_rsp`` handshake. STATUS.busy rises when a
request's slot opens, 5 edges after its handshake on an idle unit (a request
in the skid buffer holds no slot yet), and falls 3 edges after the handshake
of the last line.

Ordering and shared resources
-----------------------------

Where requests can meet on one resource, the outcome is as follows.

=====================================  ==============================================================
case                                   outcome
=====================================  ==============================================================
two requests for one shadow line       served independently, each with its own slot, fetches and
                                       response; they may return in either order
requests for one memory line           may share one fetch or use several; every element is placed
                                       exactly once either way
lines in flight                        return in completion order; when several are complete, the
                                       lowest complete slot above the slot that left last goes
                                       first, else the lowest complete slot, so a complete line
                                       leaves after at most 63 other lines; the fabric matches by id
ids                                    not checked by the unit; the fabric must keep ids unique if it
                                       needs to tell lines apart
a commit or invalidate during traffic  applies to lookups after its SRAM write; requests already
                                       looked up finish with their own copy
a commit while requests wait           the configuration access takes the SRAM port first and the
                                       request looks up one cycle later
one slot                               held from the lookup until the line leaves; with all 64 in use,
                                       the skid buffer takes two more requests and then
                                       ``fab_req_ready`` falls
one tag                                held from issue until its last run is placed; with all 64 in
                                       use, no fetch issues and the coalescer stalls
a repeated or stray response           accepted with ``mem_rsp_ready`` high, dropped and counted in
                                       DROPS; a response is kept only when the memory controller took
                                       its tag's fetch at an earlier edge than the one that accepts
                                       the response, and no response to that fetch was kept before;
                                       a repeat accepted at the edge that takes the next fetch with
                                       its tag is dropped
back-pressure on ``mem_req``           the fetch stays on the port until taken; a fall of
                                       ``mem_req_ready`` strands no fetch
back-pressure on ``mem_rsp``           ``mem_rsp_ready`` is a flop; it falls while the response
                                       queue lacks room for the responses that arrive before the
                                       fall takes effect
back-pressure on ``fab_rsp``           the line stays on the port with its data, id and status
                                       unchanged until taken
an AXI4-Lite write and read together   served one at a time; a write waits once both its address
                                       and its data are taken, and when a write and a read both
                                       wait, the write goes first
clk-domain reset during an access      the access gets one SLVERR response; its effect is lost
aclk-domain reset during an access     the access gets no response; a command already passed to the
                                       clk side completes there
=====================================  ==============================================================

Reset behaviour at the ports
----------------------------

Edge 0 is the ``clk`` edge that samples ``rst_n`` low. The fabric and memory
ready and valid outputs are low from edge 2, and the AXI4-Lite ready outputs
from the first ``aclk`` edge at or after edge 2, until edge 2 after the edge
that samples ``rst_n`` high. An AXI4-Lite address or data taken in the cycle
before its ready output falls, or taken before the reset and not yet passed to
the clk side, is answered SLVERR and never performed. An access offered in the
first cycle in which a ready output is high again is taken normally.

While the clk domain is in reset, ``fab_req_ready``, ``mem_rsp_ready``,
``mem_req_valid``, ``fab_rsp_valid``, ``cfg_awready``, ``cfg_wready`` and
``cfg_arready`` are low. A write or read response that is already offered
when the reset arrives stays on the port until it is taken, as AXI4-Lite
forbids withdrawing it, and each interrupted access gets its one SLVERR
response. While the aclk domain is in reset, the AXI4-Lite outputs are low and
the other ports are not affected. An aclk-domain reset sets ``cfg_bresp``,
``cfg_rresp`` and ``cfg_rdata`` to 0, and while ``cfg_bvalid`` or
``cfg_rvalid`` is low the response fields hold the last response.

What the SoC must provide
-------------------------

- ``aclk`` from the SoC's divider, rising with every other rising edge of
  ``clk``, within 25 ps of ``clk`` at the ports.
- A reset of the memory controller's side of the memory link together with
  ``rst_n``.
- ``rst_n`` asserted for at least 8 ``clk`` cycles and ``aresetn`` for at
  least 4 ``aclk`` cycles.
- Input delays within the budgets of the sign-off limits: 590 ps on the memory
  link, 410 ps on the fabric link and 910 ps on AXI4-Lite, each way.
- A repeated response accepted no later than the edge at which the memory
  controller takes the next fetch with its tag. The unit cannot tell a later
  repeat from that fetch's response.
