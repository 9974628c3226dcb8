Arles-RTR interface specification
=================================

This document gives what you see at the pins and registers of
``arles_rtr``, fully enough to verify the block from. The block has four
mesh links, an AXI4 slave port into which the cluster's master issues
requests, an AXI4 master port into the cluster's slave, an offload port to
the cluster's FPUs, an AXI4-Lite configuration port on the divided clock,
scan pins and the tile coordinate straps. All names are lower case.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``INT_LANES``
     - 4
     - 32-bit lanes of the integer unit (4 to 8). It sets the rate of
       integer reductions (see `Reductions and the table`_).
   * - ``FPU_LATENCY``
     - 4
     - cycles of ``clk_core`` from ``fpu_req_valid`` at the pins to the
       matching ``fpu_rsp_valid`` at the pins

Ports
-----

Clocks, resets, straps and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - core clock, 1.06 GHz (0.943 ns)
   * - ``clk_cfg``
     - in
     - 1
     - AXI4-Lite clock, ``clk_core`` divided by 2, edge aligned with it
   * - ``rst_core_n``
     - in
     - 1
     - core reset, asynchronous assertion, active low
   * - ``rst_cfg_n``
     - in
     - 1
     - AXI4-Lite reset, asynchronous assertion, active low
   * - ``tile_x``, ``tile_y``
     - in
     - 4, 4
     - this tile's coordinate, static straps
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

Mesh links
~~~~~~~~~~

Each of the four links (``d`` is ``n``, ``e``, ``s`` or ``w``) has the same
signals. Inputs are captured in a register at the pins, and outputs come
straight from registers beside the pins.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``link_d_in_valid``
     - in
     - 1
     - a flit is on the link in this cycle
   * - ``link_d_in_vc``
     - in
     - 1
     - its VC
   * - ``link_d_in_last``
     - in
     - 1
     - last flit of its packet
   * - ``link_d_in_side``
     - in
     - 32
     - side field (header and kind on a head flit)
   * - ``link_d_in_data``
     - in
     - 256
     - data
   * - ``link_d_in_credit``
     - in
     - 2
     - one pulse per credit returned by the neighbor, per VC
   * - ``link_d_out_valid``, ``_vc``, ``_last``, ``_side``, ``_data``
     - out
     - 1, 1, 1, 32, 256
     - the outgoing flit, same fields
   * - ``link_d_out_credit``
     - out
     - 2
     - one pulse per flit that left this block's input queue ``d``, per VC

The north neighbor of tile (x, y) is (x, y+1) and the east neighbor is
(x+1, y). ``link_n_in_*`` therefore carries flits from the north neighbor,
moving south.

AXI4 slave port (``axi_slv_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cluster's master connects here. The port has 256-bit data, a 48-bit
address and a 4-bit ID.

.. list-table::
   :header-rows: 1

   * - Channel
     - Signals (direction seen from the block)
   * - AW
     - in: ``awvalid``, ``awid[3:0]``, ``awaddr[47:0]``, ``awlen[7:0]``,
       ``awsize[2:0]``, ``awburst[1:0]``, ``awuser[19:0]``; out: ``awready``
   * - W
     - in: ``wvalid``, ``wdata[255:0]``, ``wstrb[31:0]``, ``wlast``; out:
       ``wready``
   * - B
     - out: ``bvalid``, ``bid[3:0]``, ``bresp[1:0]``; in: ``bready``
   * - AR
     - in: ``arvalid``, ``arid[3:0]``, ``araddr[47:0]``, ``arlen[7:0]``,
       ``arsize[2:0]``, ``arburst[1:0]``; out: ``arready``
   * - R
     - out: ``rvalid``, ``rid[3:0]``, ``rdata[255:0]``, ``rresp[1:0]``,
       ``rlast``; in: ``rready``

AXI4 master port (``axi_mst_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port into the cluster's slave has the same signals without ``awuser``,
with every direction reversed. What the cluster's slave must provide is given in the Arles-RTR
integration notes, Cluster requirements.

Offload port (``fpu_``)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``fpu_req_valid``
     - out
     - 1
     - one operand pair in this cycle, from a register
   * - ``fpu_req_op``
     - out
     - 3
     - 0 FP32 add, 1 FP32 max, 2 BF16 add, 3 BF16 max (header op minus 8)
   * - ``fpu_req_a``, ``fpu_req_b``
     - out
     - 256, 256
     - operands, 8 FP32 or 16 BF16 lanes
   * - ``fpu_rsp_valid``
     - in
     - 1
     - result, exactly ``FPU_LATENCY`` cycles after the request
   * - ``fpu_rsp_data``
     - in
     - 256
     - result lanes

The FPU takes one operand pair per cycle and answers each request after
exactly ``FPU_LATENCY`` cycles, in order, with no back-pressure. The block
takes a response only in the cycle in which its issue delay line expects
one. A response in any other cycle is ignored. The offload registers also
hold the operands of integer operations, so ``fpu_req_op``, ``fpu_req_a``
and ``fpu_req_b`` can change while ``fpu_req_valid`` is low. The FPU must
ignore them in those cycles.

AXI4-Lite port (``cfg_``)
~~~~~~~~~~~~~~~~~~~~~~~~~

The port runs on ``clk_cfg`` with a 12-bit address and 32-bit data:
``awvalid``, ``awready``, ``awaddr[11:0]``, ``wvalid``, ``wready``,
``wdata[31:0]``, ``wstrb[3:0]``, ``bvalid``, ``bready``, ``bresp[1:0]``,
``arvalid``, ``arready``, ``araddr[11:0]``, ``rvalid``, ``rready``,
``rdata[31:0]`` and ``rresp[1:0]``. The block handles one transfer at a
time.

Flits
-----

A flit is 291 wires: valid, VC, last, a 32-bit side field and 256 data bits.
A packet is a head flit followed by body flits, and ``last`` marks its final
flit (a one-flit packet has ``last`` set on its head). All flits of a packet
travel on one VC, and a packet's flits are never interleaved with another
packet's on the same link VC.

.. list-table:: Head flit side field
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``dst_x``
     - destination column, or the root of a reduction
   * - 7:4
     - ``dst_y``
     - destination row, or the root of a reduction
   * - 11:8
     - ``src_x``
     - source column (for a reduction, ``tile_x & ~mask_x`` of every
       contributor)
   * - 15:12
     - ``src_y``
     - source row (for a reduction, ``tile_y & ~mask_y``)
   * - 19:16
     - ``mask_x``
     - don't-care bits of the column
   * - 23:20
     - ``mask_y``
     - don't-care bits of the row
   * - 27:24
     - ``op``
     - opcode
   * - 31:28
     - ``kind``
     - packet kind

Bits 27:0 form the header. In a body flit the side field holds the W
strobe of a write beat or the R response of a read beat, so an AXI beat
always fits one flit. Reduction and barrier body flits carry ``side`` =
``32'hFFFF_FFFF``, set by the NI.

.. list-table:: Packet kinds
   :header-rows: 1

   * - Kind
     - Name
     - VC
     - Packet
   * - 0
     - WRITE
     - 0
     - head with the AW descriptor, then one body flit per W beat
   * - 1
     - READ
     - 0
     - one flit with the AR descriptor
   * - 2
     - WRITE_RESP
     - 1
     - one flit with the B response
   * - 3
     - READ_RESP
     - 1
     - head with the R descriptor, then one body flit per R beat
   * - 4 to 15
     - reserved
     -
     -

.. list-table:: Opcodes
   :header-rows: 1

   * - Op
     - Name
     - Executed by
   * - 0
     - unicast
     - routed to ``dst``
   * - 1
     - multicast write
     - forked to every matching tile
   * - 2
     - reduce INT32 add (wrapping)
     - integer unit
   * - 3
     - reduce INT32 min (signed)
     - integer unit
   * - 4
     - reduce INT32 max (signed)
     - integer unit
   * - 5
     - reduce AND
     - integer unit
   * - 6
     - reduce OR
     - integer unit
   * - 8
     - reduce FP32 add
     - offload port
   * - 9
     - reduce FP32 max
     - offload port
   * - 10
     - reduce BF16 add
     - offload port
   * - 11
     - reduce BF16 max
     - offload port
   * - 12
     - barrier arrival (reduced as AND)
     - integer unit
   * - 13
     - barrier release (multicast, posted)
     - forked, no response
   * - 7, 14, 15
     - reserved
     -

.. list-table:: Descriptors in the head flit's data
   :header-rows: 1

   * - Kind
     - Bits
     - Field
   * - WRITE
     - 47:0, 55:48, 58:56, 60:59, 64:61
     - ``addr``, ``len`` (beats in this packet minus 1), ``size``, ``burst``,
       ``id``; other bits 0
   * - READ
     - same layout
     - the AR fields
   * - WRITE_RESP
     - 3:0, 5:4
     - ``bid``, ``bresp``
   * - READ_RESP
     - 3:0
     - ``rid``; each body flit has ``rresp`` in side bits 1:0, 0 in side
       bits 31:2 and the beat in ``data``

Addresses and collectives
-------------------------

A unicast request finds its destination in its address: ``addr[43:40]`` is
the destination column, ``addr[47:44]`` the destination row and
``addr[39:0]`` the offset. The address is passed unchanged to the
destination's ``axi_mst_`` port.

A collective write carries its target in ``awuser``:

.. list-table::
   :header-rows: 1

   * - ``awuser`` bits
     - Field
   * - 3:0
     - ``dst_x``
   * - 7:4
     - ``dst_y``
   * - 11:8
     - ``mask_x``
   * - 15:12
     - ``mask_y``
   * - 19:16
     - ``op`` (0 for an ordinary unicast write)

The NI ignores ``awuser`` bits 15:0 of a write whose op is 0.

A tile matches under a mask when its coordinate equals the header's in every
bit that the mask does not cover and lies within ``MESH_BOUNDS``. For a
column value *v* and mask *m*, the match set is Xset(*v*, *m*) = {*x* in 0 to
``bound_x`` : (*x* & ~*m*) = (*v* & ~*m*)}, and Yset is the same for rows.
For a reduction or barrier, every contributor builds the same header: ``src``
= (``tile_x`` & ~``mask_x``, ``tile_y`` & ~``mask_y``), ``dst`` = the root.
For unicast and multicast, ``src`` is this tile. Unicast heads, of requests
and responses alike, carry masks 0.

Routing
~~~~~~~

A unicast packet from (tx, ty) to (dx, dy) leaves east if dx > tx, west if
dx < tx, else north if dy > ty, south if dy < ty, else to the local output.
Responses are unicast packets to the request's source.

A multicast (op 1 or 13) at tile (tx, ty), with X = Xset(``dst_x``,
``mask_x``) and Y = Yset(``dst_y``, ``mask_y``), goes to these outputs:

.. list-table::
   :header-rows: 1

   * - Arrived on
     - Outputs
   * - local, west or east (moving in X)
     - east if it did not arrive on east and some x in X is above tx; west
       if it did not arrive on west and some x in X is below tx; and, if tx
       is in X, north if some y in Y is above ty, south if some y in Y is
       below ty, local if ty is in Y
   * - south (moving north)
     - north if some y in Y is above ty; local if ty is in Y
   * - north (moving south)
     - south if some y in Y is below ty; local if ty is in Y

A reduction with root (dx, dy), Xc = Xset(``src_x``, ``mask_x``) and Yc =
Yset(``src_y``, ``mask_y``) expects contributions at tile (tx, ty) on these
inputs:

.. list-table::
   :header-rows: 1

   * - Input
     - Expected when
   * - local
     - tx is in Xc and ty is in Yc
   * - west
     - ty is in Yc, tx <= dx and some x in Xc is below tx
   * - east
     - ty is in Yc, tx >= dx and some x in Xc is above tx
   * - south
     - tx = dx, ty <= dy and some y in Yc is below ty
   * - north
     - tx = dx, ty >= dy and some y in Yc is above ty

A reduction head is merged at a router when it is a WRITE with a reduce
opcode (2 to 6, 8 to 12) and two or more inputs are expected there.
Otherwise it is routed as a unicast packet toward the root. Merged results
leave through the local input and are routed toward the root without being
merged again at the same router.

Link protocol
-------------

Each link carries two VCs, and each VC has 64 credits. After a core reset
both ends of every link start with 64 credits per VC, because the reset is
applied to the whole mesh at once. A sender may drive a flit on a VC only
while it holds a credit for that VC, and it spends one credit per flit. The
receiver pulses ``link_d_out_credit[vc]`` for one cycle for every flit that
leaves its input queue. Several pulses in consecutive cycles return several
credits. A flit sent without a credit is outside the protocol and may be
lost.

The output VC of a flit equals its input VC. After a head flit without
``last`` is granted to an output on a VC, that output VC is locked to the
packet until its ``last`` flit is granted.

NI behaviour
------------

Requests from the cluster
~~~~~~~~~~~~~~~~~~~~~~~~~

A write (AW with its W beats) becomes one or more WRITE packets of at most
``WRITE_PACKET_BEATS`` = 8 beats, each with its own head flit, and a read
(AR) becomes one READ packet. The W beats are taken into a 9-beat buffer,
and a packet's head enters the router only when all of that packet's beats
are in the buffer. A write packet therefore never waits for W data once its
head has left, and reads and other packets are injected between the
packets of a burst whose W data is late. This keeps legal AXI4 traffic
moving in which the cluster's W data depends on a read that it issues after
the AW. The first packet of a burst leaves at the earliest in the cycle after
its eighth beat (or its final beat, for a shorter burst) is taken. With W
back to back, the port moves 8 beats per 9 link cycles, and ``wready`` is
low about one cycle in 9.

Each packet of a burst is written at its destination as an AXI burst of its
own and answered with its own B. The NI returns one B per burst to the
cluster, with the request's original ID and the largest ``bresp`` of its
packets, after the B of every packet has arrived. The response to a read
(R with its beats) returns with the request's original ID. R beats return
to the cluster at one per cycle, with one idle cycle per burst for the
response head.

Packet addresses follow the burst type. The first packet of an INCR burst
keeps the burst's start address. Packet *k* (*k* >= 1) starts at the start
address aligned down to the transfer size, plus 8\ *k* beats, which is the
AXI4 address of its first beat (AMBA AXI and ACE Protocol Specification,
A3.4.1). Only address bits 39:0 change. Cut multicast and reduction bursts
follow the same rule. A FIXED burst keeps its address. A WRAP burst of 8
beats or fewer stays one WRAP packet. A 16-beat WRAP burst is cut at its
wrap point into INCR packets, and each part is cut into packets of 8 beats
from its own start, so a burst that starts at beat 10 of its window gives
packets of 6, 8 and 2 beats. The cluster must keep every burst inside a 4 KB
page, as AXI4 requires; the NI does not check it.

Requests are ordered per AXI ID, with AW IDs and AR IDs tracked separately:

* A unicast AW or AR waits while its ID has requests outstanding to
  another destination tile, or a collective outstanding. Requests with one
  ID to one destination keep their order. The waiting request is held in
  the NI's one-entry AW or AR buffer, so ``awready`` or ``arready`` goes low
  for the request after it.
* A collective waits until its ID has nothing outstanding. Reduction and
  barrier contributions, which are posted, may follow posted contributions
  of the same ID, and their Bs return in injection order.
* At most 7 requests are outstanding per ID, and at most 2 multicast writes
  in all.

A collective write (``awuser`` op not 0) is cut into packets of 8 beats in
the same way. Collective bursts must use INCR. The NI behaves as follows for
each kind of collective:

.. list-table::
   :header-rows: 1

   * - Collective
     - Behaviour
   * - multicast (op 1)
     - Every packet is delivered to every matching tile and written there
       with AW and W on ``axi_mst_``. Every destination returns its own B.
       The source answers the cluster with one B after it has counted
       (packets x matching tiles) responses, with the largest ``bresp`` seen.
       When the match set, clipped to ``MESH_BOUNDS``, holds no tile, the W
       beats are taken, nothing is injected and the write is answered with
       DECERR.
   * - reduction (op 2 to 6, 8 to 11)
     - Posted. The NI returns B to the cluster as soon as the last flit is
       accepted by the local input. At the root the merged result is
       written into the cluster with AW and W, and its B is taken by the NI.
   * - barrier (op 12)
     - One beat (``awlen`` = 0); a longer barrier write is answered SLVERR
       like a reserved op. Posted, like a reduction, and reduced as AND. The
       root's NI writes the result into its own cluster once (its B is taken
       by the NI) and sends a release (op 13) on VC1 to the contributor set,
       with ``dst`` = the header's ``src``, the same masks and ``src`` = the
       root. The release carries the barrier's AW descriptor with ``awlen``
       = 0, and its one beat is the reduced barrier value.
   * - release (op 13, from the mesh)
     - Written into the cluster at every target as one AW with ``awlen`` = 0
       and one W beat with every strobe set, its B taken by the NI, and no
       response sent. The release leaves the VC1 ejection queue for a
       release register at once, so responses behind it keep flowing. The root drops its own returning
       copy, so the root's cluster sees exactly one write per barrier.
       A longer release, outside the software bounds, is forwarded whole,
       only its first beat is written here, and ``STATUS.NI_ERR`` is set.
   * - reserved (op 7, 13, 14, 15 in ``awuser``)
     - The W beats are taken, nothing is injected, the write is answered
       with SLVERR and ``STATUS.NI_ERR`` is set. A release can only come
       from a root's NI.

The data of a reduction is combined lane by lane: 8 INT32 or FP32 lanes, or
16 BF16 lanes. Integer add wraps, and min and max are signed. Write strobes
of reduction and barrier writes are ignored, because the NI sets every
strobe. The merged head flit keeps the AW descriptor of one contribution,
so every contributor must give the same address and length.

Requests from the mesh
~~~~~~~~~~~~~~~~~~~~~~

Write packets are issued on ``axi_mst_`` as AW and W, and read packets as
AR. A write head can be taken into the AW register as it arrives, so the
next AW is issued while the previous packet's W beats are still going. W
beats leave at one per cycle, and the port takes one B every 2 cycles.

The NI keeps up to 16 requests outstanding on ``axi_mst_``. Requests from
VC0 use at most 15 entries, so a release always finds one. Each request
reaches the cluster with its original ID, also when several sources use the
same ID, and each response is matched to the oldest outstanding request with
its ID and returned to that request's source. The ejection buffer holds 6
flits per VC. Its space is guaranteed by the local output's credits, so the
router never drops a flit at the ejection.

Reductions and the table
~~~~~~~~~~~~~~~~~~~~~~~~

Every open-reduction entry holds one flit position of one reduction. The
table has 64 entries. A contribution that finds the table full waits at its
input and sets ``STATUS.TABLE_FULL``. *n* contributions to one flit
position cost *n* - 1 operations, which gives these rates for *n* flows:

.. list-table::
   :header-rows: 1

   * - Reduction
     - One merged flit every
   * - FP32, BF16 (offload port)
     - *n* - 1 cycles
   * - INT32, AND, OR and barrier, ``INT_LANES`` = 8
     - *n* - 1 cycles
   * - INT32, AND, OR and barrier, ``INT_LANES`` = 4 to 7
     - 2(*n* - 1) cycles

Reductions with one header may be open at the same time (the 8-beat packets
of one burst, or repeated reductions of one group). A router merges them in
the order in which every input delivers them: the *k*-th packet of a header
from one input is merged with the *k*-th packet of that header from each
other input, and the merged packets leave in that order. Each merged packet
leaves whole, head first, and no flit of another packet is put between its
flits on the output VC.

Registers
---------

The registers are 32 bits wide at byte addresses on the AXI4-Lite port, and
address bits 1:0 are ignored. They live in the core domain and are reset by
the core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``VERSION``
     - RO
     - 0x0001_0000
     - version of the block
   * - 0x004
     - ``TILE``
     - RO
     - straps
     - [3:0] ``tile_x``, [7:4] ``tile_y``, other bits 0
   * - 0x008
     - ``CTRL``
     - RW
     - 0x0000_0001
     - [0] ``COUNT_EN``: the event counters count while it is 1
   * - 0x00C
     - ``STATUS``
     - RW1C
     - 0
     - [0] ``TABLE_FULL``, [1] reserved (see below), [2] ``NI_ERR``
   * - 0x010
     - ``MESH_BOUNDS``
     - RW
     - 0x0000_0F0F
     - [3:0] ``bound_x``, [11:8] ``bound_y``: the largest valid column and
       row
   * - 0x100 to 0x110
     - ``FLITS_N``, ``FLITS_E``, ``FLITS_S``, ``FLITS_W``, ``FLITS_L``
     - RW
     - 0
     - flits that left each output
   * - 0x114
     - ``MCAST_GRANTS``
     - RW
     - 0
     - multicast flits granted to two or more outputs, head and body flits
       alike, every one of a cycle counted (at most two, since their
       outputs are disjoint)
   * - 0x118
     - ``RED_OPS``
     - RW
     - 0
     - reduction operations issued
   * - 0x11C
     - ``RED_RESULTS``
     - RW
     - 0
     - merged result flits sent
   * - 0x120
     - ``TABLE_FULL_CYCLES``
     - RW
     - 0
     - cycles in which a contribution waited for a free entry
   * - 0x124
     - ``AXI_AW``
     - RW
     - 0
     - AW transfers accepted on ``axi_slv_``
   * - 0x128
     - ``AXI_AR``
     - RW
     - 0
     - AR transfers accepted on ``axi_slv_``

Bits that the table does not name read 0, and writes to them are ignored.
Byte strobes are honoured, so a write changes only the bytes whose strobe
is set. A write to ``VERSION`` or ``TILE`` is answered OKAY and has no
effect. Any other address reads 0 with SLVERR, and a write to it is ignored
with SLVERR. The counters wrap at 2^32. Each event is registered for one
``clk_core`` cycle before it is counted.

Access timing
~~~~~~~~~~~~~

Below, edge *k* is the
``clk_cfg`` edge at which the transfer is accepted (for a write, the later
of the AW and W handshakes).

.. list-table::
   :header-rows: 1

   * - ``clk_cfg`` edge
     - Write
     - Read
   * - *k* + 1
     - the request toggles
     - the request toggles
   * - *k* + 2
     - the register is written, at the ``clk_core`` edge that coincides
       with this edge
     - the register is sampled
   * - *k* + 3
     - ``bvalid`` rises, so the earliest B handshake is at *k* + 4
     - ``rvalid`` rises, so the earliest R handshake is at *k* + 4

STATUS bits
~~~~~~~~~~~

Each bit is sticky and cleared by writing 1 to it.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
     - What it tells you
   * - 0
     - ``TABLE_FULL``
     - a contribution waited for a free table entry
     - Software broke the bound on open reductions, or a contributor did
       not contribute. The waiting contribution goes on once an entry
       frees, but with the bound broken the mesh can deadlock.
   * - 1
     - reserved, reads 0
     - (revision A+B) a collective entering from the local port has a mask
       that reaches beyond ``MESH_BOUNDS``
     - Tiles beyond the bounds were never targeted. Routing is unchanged.
   * - 2
     - ``NI_ERR``
     - the NI answered a write with a reserved ``awuser`` op or a barrier
       write longer than one beat, or dropped a packet or response that it
       could not use (a head of a reserved kind, or a response with no
       outstanding request)
     - The write was answered with SLVERR and nothing was injected, or the
       packet or response was dropped.

A mask reaches beyond the bounds when Xset or Yset computed without the
bound contains a coordinate above ``bound_x`` or ``bound_y``.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Revision
     - Difference from the base
   * - base
     - A multicast body flit sent to two or more outputs is granted when
       every target output holds one credit on its VC. Such a head needs 10
       credits on every target mesh output and one on the local output.
       ``STATUS`` bit 1 reads 0.
   * - ``eco_a``
     - A multicast body flit sent to two or more outputs is granted only
       when every target output holds two credits on its VC. Such a head
       needs 10 credits on every target mesh output and two on the local
       output.
   * - ``eco_ab``
     - As ``eco_a``, and ``STATUS`` bit 1 is the sticky mask-beyond-bounds
       flag.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - two inputs, one output, one VC
     - Round robin per output among the heads. A granted packet keeps the
       output VC until its last flit.
   * - two VCs of one input
     - The input offers one VC per cycle and alternates in every cycle in
       which both VCs have a flit that may be offered.
   * - two multicasts, each sent to two or more outputs, with overlapping
       outputs
     - The older one is granted first, and at equal age the rotating
       multicast pointer decides. Every output uses the same order.
   * - multicast sent to two or more outputs against unicast heads
     - A multicast that can take all its outputs in a cycle wins them over
       unicast heads. The oldest waiting multicast head keeps new
       single-output heads off its outputs, but only while it meets the
       multicast head rule (10 credits on each mesh output, one on the
       local output) on every one of them. While the credits last, it is
       therefore granted once the packets that hold its outputs have ended,
       however much single-output traffic arrives. Otherwise the order is
       free. A multicast flit sent to one output is granted like a unicast
       flit.
   * - NI packets and merged results at the local input
     - The NI's reduction contributions go to the reduction pick. Its other
       packets and the merged results share the crossbar lane, where VC0
       alternates between them at packet boundaries. A result packet waits
       for the NI's packet in progress, and the reverse. The NI's packets
       keep their order.
   * - contributions to one table entry
     - Combined in the order in which the pick takes them. The order is
       free. Integer results do not depend on it. FP32 and BF16 add results
       can differ in rounding from one order to another, so a testbench must
       accept any order (or use values whose sums are exact). The merged AW
       descriptor is the one of the first contribution taken.
   * - two open reductions with one header
     - Merged in delivery order per input, as given in `Reductions and the
       table`_. The order is not free.
   * - a reduction head beside inputs that keep sending reductions
     - The head joins or opens its table entry within 950 cycles of its
       first offer, however long the other inputs keep sending, when the
       table has room and no input is more than one packet behind another
       in any header. Heads that lost a lookup are looked up first, as one
       group, and no two heads pair without a lookup until the group is
       done.
   * - complete results of different reductions
     - Sent in round robin over the table entries, so a complete result
       waits at most for the results ahead of it. The order is free.
   * - two writes from different sources to one address
     - The order is free.
   * - two requests with one AXI ID to two destinations
     - The second waits in the AW or AR buffer as given in
       `Requests from the cluster`_.
   * - barrier release and mesh writes into the cluster
     - The release waits in its release register and takes AW and W at the
       next packet boundary, ahead of waiting VC0 writes, after a VC0 burst
       already on W. A read
       head that meets a release head in the same cycle waits until the
       release has taken AW.
   * - barrier release, B response and read response at the NI's response
       injection
     - A release from this tile's root goes first. B and read-response
       packets offered together take turns, one packet each.
   * - AXI4-Lite write to a counter in the cycle of an increment
     - The written bytes are loaded, and that cycle's increment is lost.
   * - ``STATUS`` set and write-1-to-clear in the same cycle
     - The bit stays set, so no event is lost.
   * - AXI4-Lite write and read both accepted and waiting
     - When both are accepted at the same ``clk_cfg`` edge, the write is
       carried out first. Otherwise they are carried out in the order in
       which they were accepted.
   * - AXI4-Lite write to ``MESH_BOUNDS`` while packets are in flight
     - Route computations from the next cycle use the new bounds. Software
       must change the bounds only while no collective is in flight.

Resets
------

Each reset input has a two-flop synchronizer in its own clock domain, so
the synchronized reset follows the pin by two edges of that clock. Below,
edge R is the first ``clk_core`` rising edge at which the first synchronizer
flop samples ``rst_core_n`` high, so the synchronized core reset rises at
edge R+1 and flops with a synchronous reset leave reset at edge R+2. Edge C
is the first ``clk_cfg`` rising edge at which the first flop samples
``rst_cfg_n`` high, so the synchronized cfg reset rises at edge C+1.

A core reset alone (with ``clk_cfg`` logic running) drops every flit, open
reduction, outstanding AXI transaction and offload operation in the block,
and resets the configuration registers, ``STATUS`` and the counters. The
cluster's side of ``axi_slv_``, ``axi_mst_`` and ``fpu_`` must be reset by the
same ``rst_core_n``, and the whole mesh must be reset at once, so no burst,
operation or credit crosses the reset. The tile coordinate comes from the
straps, so routing is correct from the first cycle after reset. Every ready
output of ``axi_slv_`` and ``axi_mst_`` is a flop. It goes low at the first
``clk_core`` edge that samples the synchronized core reset low and rises at
edge R+2. The AXI4-Lite side behaves as follows:

* ``awready``, ``wready`` and ``arready`` go low at the first ``clk_cfg``
  edge that samples the synchronized core reset low.
* The register logic enters reset two ``clk_core`` cycles after the
  synchronized core reset falls, when every ready is already low, and
  leaves it one ``clk_core`` cycle after the synchronized core reset rises.
* A B or R response already owed can still be taken during the reset.
* A transfer accepted but not yet carried out waits, and is carried out
  right after the reset, against the reset values.

A cfg reset alone drives ``awready``, ``wready``, ``arready``, ``bvalid``
and ``rvalid`` low from the ``clk_cfg`` edge at which the synchronized cfg
reset falls. The transfer in progress is abandoned without a response. A
write accepted before the pin falls is still carried out. Routing,
configuration, ``MESH_BOUNDS``, ``STATUS`` and the counters are untouched,
and the core side ignores any toggle change that the cfg reset causes.

No port accepts a transfer while the logic behind it is in reset. The first
accepted transfer after each reset is:

.. list-table::
   :header-rows: 1

   * - Port
     - After a core reset
     - After a cfg reset
   * - ``link_d_in_*`` (flit)
     - the flit presented in the cycle that ends at edge R+2, which is the
       second ``clk_core`` cycle after ``rst_core_n`` rises at the pin. A
       flit presented earlier is ignored.
     - every cycle (not affected)
   * - ``link_d_in_credit``
     - pulses from the cycle that ends at edge R+2
     - every cycle (not affected)
   * - ``axi_slv_`` AW, W, AR
     - the transfer in the cycle that ends at edge R+3 (ready from edge R+2)
     - not affected
   * - ``axi_mst_`` B, R
     - the transfer in the cycle that ends at edge R+3 (ready from edge R+2)
     - not affected
   * - ``fpu_rsp_valid``
     - only responses to requests issued after edge R+2 are taken
     - not affected
   * - ``cfg_`` AW, W, AR
     - the ready signals rise at the first ``clk_cfg`` edge after edge R+1,
       and the first transfer is accepted at the next ``clk_cfg`` edge
     - the ready signals rise at edge C+1, the second ``clk_cfg`` edge after
       the pin rises, and the first transfer is accepted at edge C+2

A neighbor with the same synchronizer, reset from the same tree, sends no
flit earlier than that, so no flit is lost at a link input after a
mesh-wide core reset.

Software bounds
---------------

The base revision ships without the ECO A grant rule. The mesh is free of
deadlock only while software keeps these bounds:

* At every router, the open reductions, each counted by its length in
  flits, sum to at most 64.
* Multicast, reduction, barrier and release packets are at most 32 flits.
  The NI keeps this bound by cutting every burst into packets of 8 beats
  (9 flits).
* Every tile of a reduction's contributor set contributes every flit of the
  reduction, with the same header, address and length.
* A collective's masks stay within ``MESH_BOUNDS``.
* A barrier contribution is one beat, and a tile has at most one barrier
  whose release it has not received.

``STATUS.TABLE_FULL`` and ``TABLE_FULL_CYCLES`` show a breach of the first
and third bounds, and in revision A+B ``STATUS`` bit 1 shows a breach of the
last.
