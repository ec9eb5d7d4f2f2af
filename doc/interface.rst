Ports and registers
===================

This page gives what is seen at the ports of ``rxeq`` and ``rxeq_tile`` and
through the AHB-Lite registers. The arithmetic and the pipeline are in
:doc:`plan`. Edges are rising edges. "After an edge" means strictly later, so
an edge of the other clock at the same instant does not count.

Block ports
-----------

All ports are on ``clk`` unless stated. Budgets count from the mean clock
arrival at the block's port registers (see :doc:`integration`).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Side
     - Function
   * - ``clk``
     - in
     - 1
     - west
     - compute clock, 888.889 ps
   * - ``rst_n``
     - in
     - 1
     - west
     - compute reset, asynchronous assertion
   * - ``hclk``
     - in
     - 1
     - west
     - fabric clock, 2.5 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - west
     - fabric reset (HRESETn), released synchronously to ``hclk``
   * - ``smp_valid``
     - in
     - 1
     - north
     - the word on ``smp_data`` is valid; input delay 360 ps
   * - ``smp_data``
     - in
     - 192
     - north
     - slot ``s`` in bits ``[24s+23:24s]``, with XI, XQ, YI, YQ from the LSB,
       6 bits each, slots in order from west to east
   * - ``soft_valid``
     - out
     - 1
     - south
     - the word on ``soft_data`` is valid; output delay 400 ps
   * - ``soft_data``
     - out
     - 192
     - south
     - soft values, packed as ``smp_data``; zero when ``soft_valid`` is low
   * - ``ahb_sel``, ``ahb_addr[11:0]``, ``ahb_trans[1:0]``, ``ahb_write``,
       ``ahb_size[2:0]``, ``ahb_wdata[31:0]``, ``ahb_ready``
     - in
     -
     - west
     - AHB-Lite HSEL, HADDR, HTRANS, HWRITE, HSIZE, HWDATA, HREADY, on
       ``hclk``, 50% of the period
   * - ``ahb_readyout``, ``ahb_rdata[31:0]``, ``ahb_resp``
     - out
     -
     - west
     - AHB-Lite HREADYOUT, HRDATA, HRESP (1 for ERROR), on ``hclk``;
       ``ahb_readyout`` is high and ``ahb_resp`` low outside this slave's own
       data phases
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable, 0 in functional use
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     - west
     - chains 0 to 3 run through tiles 0 to 7; chains 4 to 6 hold the top's
       ``clk`` flops and chain 7 its ``hclk`` flops

The block has one parameter, ``TAPS``. Soft values of the word captured at
edge ``p`` appear after edge ``p + 23 + TAPS``.

Tile ports
----------

Every tile input goes straight to a flop, and every output comes straight
from one, except ``scan_out`` through the chains. ``GW = 32 T + 29``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Side
     - Function
   * - ``clk``
     - in
     - 1
     - north, middle
     - compute clock
   * - ``rst_n``
     - in
     - 1
     - north
     - synchronous reset from the top's reset pipeline, registered in the tile
   * - ``first_slot``
     - in
     - 1
     - north
     - strap, high only on tile 0
   * - ``smp_valid``, ``smp_data[23:0]``
     - in
     - 25
     - north
     - the slot's samples, zero for an invalid word
   * - ``ref_cos[6:0]``, ``ref_sin[6:0]``
     - in
     - 14
     - north
     - the word's reference
   * - ``cup_row[1:0]``, ``cup_data``
     - in
     - 2 + 8 (4T + 2)
     - north
     - broadcast row, coefficient ``j`` in bits ``[8j+7:8j]``
   * - ``gat_sel``, ``gat_row[1:0]``
     - in
     - 3
     - north
     - gather request for this tile and its row
   * - ``gat_data``
     - out
     - GW
     - north
     - ``x_j`` in bits ``[8j+7:8j]`` for ``j = 0 .. 4T+1``, the error in the
       next 12 bits, the word's valid in bit ``GW - 1``; all zero unless the
       tile answers a request, so that the top can OR the eight
   * - ``west_valid``, ``west_data``
     - in
     - (T - 1) x 33
     - west, M4
     - lane ``k`` in ``west_data[32k-1:32k-32]`` (dXI, dXQ, dYI, dYQ from the
       LSB, 8 bits each) and ``west_valid[k-1]``
   * - ``east_valid``, ``east_data``
     - out
     - (T - 1) x 33
     - east, M4
     - the same packing, at the same layer and offsets as the west partners
   * - ``soft_valid``, ``soft_data[23:0]``
     - out
     - 25
     - south
     - the slot's soft values
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - 4
     - west, east
     - the tile's four chains, at the same layer and offsets

Registers
---------

The slave answers word transfers (``ahb_size`` = 2) at word-aligned addresses.
Any other size, an unaligned or unmapped address, or a write to a read-only
register gets the two-cycle ERROR response and changes nothing. Bits not
listed read as zero and are ignored on writes. Every register but ``STATUS``
lives on the compute side and is reached through the crossing below.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Function
   * - 0x000
     - ``CTRL``
     - RW
     - [0] ``ADAPT_EN``, [1] ``TONE_POL``
     - 0
     - coefficient updates enabled; tone polarization (0 X, 1 Y)
   * - 0x004
     - ``MU``
     - RW
     - [3:0]
     - 10
     - LMS step, ``2**-MU``
   * - 0x008
     - ``TONE_SHIFT``
     - RW
     - [3:0]
     - 4
     - tone filter shift ``k``
   * - 0x00C
     - ``NCO_FREQ``
     - RW
     - [19:0]
     - 0
     - phase advance per symbol ``f``, taken over 8 cycles after it lands
   * - 0x010
     - ``FRAME_LEN``
     - RW
     - [15:0]
     - 0
     - valid words per frame; 0 turns the frame step off
   * - 0x014
     - ``FRAME_STEP``
     - RW
     - [19:0]
     - 0
     - phase added at the first word of each new frame
   * - 0x018
     - ``STATUS``
     - RO
     - [0]
     - 1 while ``rst_n`` holds the compute side; ``hresetn`` does not change
       it
     - the compute side is in reset, as the fabric side sees it
   * - 0x020
     - ``CAP_CTRL``
     - RW
     - [1:0] source, [2] group, [8] start
     - 0
     - capture source and slot group; writing 1 to start begins a capture
       (start reads as 0)
   * - 0x024
     - ``CAP_STATUS``
     - RO
     - [0]
     - 0
     - a capture is running
   * - 0x028
     - ``CAP_RDADDR``
     - RW
     - [9:0]
     - 0
     - next word of the capture buffer to read
   * - 0x02C
     - ``CAP_RDDATA``
     - RO
     - [31:0]
     - 
     - word ``CAP_RDADDR mod 4`` of entry ``CAP_RDADDR div 4``; each read
       then steps ``CAP_RDADDR`` by one, modulo 1024
   * - 0x400 + 4 (32 o + j)
     - ``COEF``
     - RW
     - [15:0]
     - see :doc:`plan`
     - ``c16[o][j]`` for row ``o`` = 0 to 3 and ``j`` = 0 to ``4T+1``; reads
       are sign-extended, writes are preloads

Capture entries
~~~~~~~~~~~~~~~

Entry ``i`` of a capture that lands at edge ``E`` holds the source as
registered at edge ``E + i``.

.. list-table::
   :header-rows: 1

   * - Source
     - Register
     - Entry bits
   * - 0, samples
     - the delay buffer's read register and the reference register, which hold
       the same word
     - [95:0] slots 0 to 3 (group 0) or 4 to 7 (group 1), slot ``4g+m`` in
       ``[24m+23:24m]``; [96] valid; [103:97] ``ref_cos``; [110:104]
       ``ref_sin``
   * - 1, updates
     - the update engine's gather input register
     - [11:0] error; [13:12] row; [16:14] slot; [17] valid; [49:18] ``x_0`` to
       ``x_3``; [57:50] ``pX``; [65:58] ``pY``
   * - 2 and 3, coefficients
     - the broadcast register
     - ``[8j+7:8j]`` ``c8`` of coefficient ``j`` for ``j`` below
       ``min(4T+2, 15)``; [127:126] row. At ``T = 4`` coefficients 15 to 17
       are not captured
   
Unlisted entry bits are zero.

The crossing
------------

A transfer to a compute-side register is carried into the ``clk`` domain by a
four-phase handshake. The fabric side holds the address, the write data and
the direction in registers that no reset clears, raises ``req``, and keeps
``ahb_readyout`` low until the compute side's ``ack`` comes back.

.. list-table::
   :header-rows: 1

   * - Step
     - Edge
   * - address phase accepted
     - ``hclk`` edge ``a`` with ``ahb_sel``, ``ahb_trans[1]`` and ``ahb_ready``
       high
   * - ``req`` rises
     - ``hclk`` edge ``H``: ``a + 1`` if the handshake is idle there (``req``
       low and the synchronized ``ack`` low) and ``hresetn`` is high, else the
       first later edge at which both hold
   * - first and second synchronizer stages
     - ``c1``, the first ``clk`` edge after ``H``, and ``c1 + 1``
   * - the access lands, ``ack`` rises
     - ``clk`` edge ``c1 + 2``
   * - the fabric side sees ``ack``
     - ``h1 + 1``, where ``h1`` is the first ``hclk`` edge after ``c1 + 2``
   * - last data-phase cycle (OKAY, read data valid)
     - the cycle after ``h1 + 2``, when ``req`` falls
   * - the handshake is idle again
     - the fabric side sees ``ack`` low at ``hclk`` edge ``h2 + 2``, where
       ``h2`` is the first ``hclk`` edge after the ``clk`` edge at which ``ack``
       falls; a waiting ``req`` rises there. ``ack`` falls at the second
       ``clk`` edge after the first ``clk`` edge after ``req`` falls

Where an edge of the other clock falls in a synchronizer's setup window,
silicon may take the next edge instead, and every later step moves with it.
The testbench works with the edges as given. Software that needs a change to
meet a given word writes it while ``smp_valid`` is low or accepts the window.

A write lands at edge ``c1 + 2``: the register holds the new value after that
edge. A read lands at the same edge and returns the value held just before it.
``NCO_FREQ`` then takes eight more edges to act, as :doc:`plan` states. Every read
of ``CAP_RDDATA``, served or refused, holds ``ack`` back two more edges
(``ack`` rises at ``c1 + 4``), which moves only the later steps.

The fabric side answers ``STATUS`` and every ERROR without a handshake:
OKAY with no wait state, or ERROR in two cycles (``ahb_readyout`` low then high,
``ahb_resp`` high in both). ``STATUS`` returns the synchronized reset state as
it is held just before the address phase's edge. A read of ``CAP_RDDATA`` while a capture is running
goes through the handshake and ends with ERROR in the cycles after ``h1 + 2``
and ``h1 + 3``, with ``req`` falling at ``h1 + 2``, and ``CAP_RDADDR`` is left
as it was.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Preload of row ``r`` against an update of row ``r`` in flight
     - The preload wins. Every update of row ``r`` issued in the 13 edges
       before the preload lands is dropped, including one that would write at
       the same edge. Updates of other rows go ahead.
   * - Coefficient readback during an update of the same coefficient
     - The read returns the value held just before its landing edge, so an
       update that writes at that edge is not seen.
   * - Capture write against capture read
     - They never share a cycle. A read while a capture is running gets ERROR
       and the capture goes on.
   * - A start written while a capture is running
     - The capture begins again at entry 0 with the new settings.
   * - Which accesses see a capture running
     - With the start landing at ``E``, accesses that land at ``E + 1`` to
       ``E + 256`` read ``CAP_STATUS`` as 1, and a ``CAP_RDDATA`` read among
       them gets ERROR and leaves ``CAP_RDADDR`` as it was. A read that lands
       at ``E + 257`` or later returns the captured data.
   * - ``CAP_CTRL`` written without start while a capture is running
     - The capture goes on, and entries from the one registered at the landing
       edge on take the new source and group.
   * - ``CAP_RDDATA`` reads
     - One at a time, in order, since the bus has one transfer outstanding.
   * - Access to a compute-side address while the compute side is in reset
     - ERROR without a handshake, decided at the address phase from the
       synchronized reset state. ``STATUS`` reads normally.
   * - Compute reset during a handshake
     - The fabric side ends the waiting transfer with ERROR as soon as it sees
       the reset. The compute side, after reset, serves no request until it has
       seen ``req`` low, so nothing is replayed. A write cut this way may have
       landed, but the reset returns every setting to its reset value anyway.
   * - Fabric reset during a handshake
     - The transfer is lost. The compute side drops ``ack`` while it sees the
       fabric side in reset and serves no request until it has seen ``req``
       low. A write that reached ``c1 + 2`` before the reset was seen has
       landed with its full address and data. Otherwise it has not. ``req``
       rises only at an edge at which ``hresetn`` is high, so a write whose
       ``req`` had not risen when ``hresetn`` fell never lands. A read of
       ``CAP_RDDATA`` that reached ``c1 + 2`` before the reset was seen has
       stepped ``CAP_RDADDR``, unless a capture refused it.
   * - A transfer right after ``hresetn`` rises
     - Accepted at the first ``hclk`` edge at which ``hresetn`` is high. Its
       ``req`` rises at ``a + 1`` or ``a + 2`` while the handshake returns to
       idle, and the later steps follow the crossing table from that edge.
   * - Accesses after ``rst_n`` falls
     - With ``j`` the first ``hclk`` edge after the third ``clk`` edge that
       follows the fall of ``rst_n``, ``STATUS`` reads 1 and compute-side
       address phases are refused from edge ``j + 2``. A transfer accepted
       before that ends with ERROR, or with OKAY if it landed before the reset
       took hold.
   * - Samples and accesses after ``rst_n`` rises
     - With ``k`` the first ``clk`` edge after ``rst_n`` rises, a word at edge
       ``k + 4`` is accepted. With ``h`` the first ``hclk`` edge after ``clk``
       edge ``k + 4``, an address phase to a compute-side register is refused
       up to edge ``h + 1`` and accepted from edge ``h + 2``.
   * - Configuration writes against traffic
     - A setting that lands at edge ``E`` applies to each pipeline stage at
       edge ``E + 1`` or later, as the stage table in :doc:`plan` gives.
