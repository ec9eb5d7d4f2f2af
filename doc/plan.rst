Receive equalizer plan
======================

The receive equalizer ``rxeq`` takes eight slots of dual-polarization samples
in every cycle of the 1.125 GHz compute clock ``clk``. It removes the laser
phase noise against the remote carrier tone, equalizes each slot with a 4x4
real MIMO filter that decision-directed LMS keeps adapted, and hands 6-bit soft
values to the FEC decoder. The block is built on ASAP7 in two levels: the
hardened tile ``rxeq_tile``, placed eight times, and the top ``rxeq``, which
holds the tone path, the delay-match buffer, the update engine, the capture
buffer, the AHB-Lite slave and five SRAMs.

This document is the specification. The ports and registers are in
:doc:`interface`, and the review findings and the tests that close them are in
:doc:`design_review`. The sizing parameter ``TAPS`` (2 to 4) sets the number of
taps per filter. Where a number depends on it, it is written with ``T``.

Number formats
--------------

All values are two's complement unless they are called unsigned. ``x >>> k``
is an arithmetic shift right (a floor division by ``2**k``), and ``sat_n(x)``
clamps ``x`` to the range of an ``n``-bit signed number.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Meaning of one LSB or rule
   * - Input sample (XI, XQ, YI, YQ)
     - 6
     - ADC code
   * - Reference ``ref_cos``, ``ref_sin``
     - 7
     - 1/63
   * - Trig table ``C[k]``, ``S[k]``, ``k`` = 0 to 255
     - 7
     - ``C[k] = round(63 cos(2 pi k / 256))``, ``S[k] = round(63 sin(2 pi k / 256))``
   * - De-rotated sample ``d``
     - 8
     - 63/32 of an input LSB
   * - Power term ``p``
     - 8 (0 to 127)
     - see Power terms
   * - Tile coefficient ``c8``
     - 8
     - 1/64
   * - Engine coefficient ``c16``
     - 16
     - ``c8 = c16 >>> 8`` (the top byte)
   * - MIMO sum ``y``
     - 20
     - 1/128 of a soft-value LSB
   * - Soft value
     - 6
     - see Slicer
   * - Error ``e``
     - 12
     - 1/128 of a soft-value LSB
   * - NCO phase, frequency word ``f``, frame step
     - 20, unsigned
     - 1/2**20 of a turn; ``f`` is the phase advance per symbol
   * - Tone filter state ``A``
     - 25 per component
     - 1/256 of a mixer output LSB

The trig table never rounds a tie, since no entry of ``63 cos`` or ``63 sin``
lies within 0.007 of a half. A phase ``ph`` of 20 bits is looked up at index
``((ph + 2048) >> 12) mod 256``, that is, rounded to the nearest 1/256 turn.

Data flow
---------

Samples enter on the north edge above the tile that will process them. A word
is registered at the port, carried west over a north band to the west region,
written into the delay-match buffer and fed to the tone path. The tone path
makes one reference phasor per word. The delay buffer releases each word when
its phasor is ready, and both travel east over pipelines of equal depth, so
that all eight tiles see the same word and the same phasor in the same cycle.
Each tile de-rotates its slot, passes its de-rotated samples east, filters,
slices, and drives its soft values down to the south edge. The update engine
gathers one slot's tap window and error each cycle and broadcasts one
coefficient row each cycle.

Slot ``s`` of the word is handled by tile ``s``. A word whose ``smp_valid`` is
low is carried through the pipeline, but its samples are zero from the delay
buffer's read register on, its soft values are zero with ``soft_valid`` low,
and it never advances the NCO, updates the tone filter or updates a
coefficient.

Tone path
~~~~~~~~~

The tone path selects one polarization (``TONE_POL``: 0 for X, 1 for Y) and
forms ``z_s = I_s + j Q_s`` for each slot. The mixing phase of slot ``s`` of
valid word ``v`` is ``PHI_v + s f``. It is factored into the word phase
``PHI_v`` and the slot phasors ``w_s``, which hold the table entries at the
phase ``s f mod 2**20``:

* Slot products: ``u_s = z_s (C_s - j S_s)``, so ``Re u_s = I_s C_s + Q_s S_s``
  and ``Im u_s = Q_s C_s - I_s S_s``, where ``(C_s, S_s)`` is ``w_s``.
  ``w_0`` is always ``(63, 0)``.
* Word sum: ``U = u_0 + ... + u_7`` (16 bits per component, exact).
* Word mix: ``V = U (C_n - j S_n)`` with ``(C_n, S_n)`` looked up at
  ``PHI_v``, then ``V' = V >>> 6`` (17 bits per component).
* Filter, for each component: ``A = A + ((256 V' - A) >>> k)``, with
  ``k = TONE_SHIFT``. ``A`` is zero after a compute reset.
* Vectoring of ``(A_re >>> 8, A_im >>> 8)`` to the angle index ``k_ref``, below.
* Reference: ``ref_cos = C[k_ref]``, ``ref_sin = S[k_ref]``. Every word, valid
  or not, gets the reference of the filter state as held after its filter
  stage, which an invalid word leaves unchanged.

The NCO counts valid words ``v`` from 0 after a compute reset, and frames of
``FRAME_LEN`` valid words from the first of them. ``PHI_0 = 0``. For each later
valid word, the frame counter ``fcnt`` (16 bits, 0 after reset and at word 0)
steps as below, and the phase advances by eight symbols plus the frame phase
step when a new frame begins::

    wrap  = FRAME_LEN != 0 and fcnt + 1 >= FRAME_LEN   (compared exactly, not mod 2**16)
    fcnt  = wrap ? 0 : fcnt + 1            (mod 2**16)
    PHI_v = PHI_(v-1) + 8 f + (wrap ? FRAME_STEP : 0)   (mod 2**20)

Idle cycles add nothing, so back-to-back frames and gaps inside a frame are
handled alike. ``FRAME_LEN = 0`` turns the step off.

Vectoring is a CORDIC of ten iterations on 20-bit signed ``x`` and ``y`` and a
16-bit unsigned angle ``a`` (1/65536 of a turn)::

    x = A_re >>> 8;  y = A_im >>> 8;  a = 0
    if x < 0:  x = -x;  y = -y;  a = 32768
    for i in 0 .. 9:
        if y >= 0:  (x, y, a) = (x + (y >>> i), y - (x >>> i), a + ATAN[i])
        else:       (x, y, a) = (x - (y >>> i), y + (x >>> i), a - ATAN[i])
    k_ref = ((a + 128) >> 8) mod 256

with ``ATAN = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20``
(``round(65536 atan(2**-i) / (2 pi))``). Both updates in an iteration use the
old ``x`` and ``y``, and ``a`` wraps modulo 2**16.

A write to ``NCO_FREQ`` that lands at edge ``E`` is loaded into the slot
phasors and into the NCO's own copy of ``f`` together at edge ``E + 8``, so
stages at edge ``E + 9`` and later use the new frequency. The slot
phasors are recomputed one per cycle from a table of their own in the
meantime, and the words in between still use the old frequency throughout.

Delay-match buffer
~~~~~~~~~~~~~~~~~~

Three ``fakeregfile_64x64`` (1R1W) hold 192 bits a word. Every word, valid or
not, is written, and is read back 12 cycles later, so that it meets its
reference phasor. The valid bits travel in flops beside the buffer, and the
read register zeroes the samples of an invalid word. The buffer is never read
at an address being written.

Tile
~~~~

De-rotation multiplies each polarization by ``(c - j s)``, where ``c`` and
``s`` are the reference of the word, with four real products per polarization
as in the complex-multiply split of *A Novel Dynamically Programmable
Arithmetic Array (DPAA) Processor for Digital Signal Processing*, Sect. 6,
Fig. 11::

    dXI = sat8((XI c + XQ s + 16) >>> 5)
    dXQ = sat8((XQ c - XI s + 16) >>> 5)

and the same for ``dYI`` and ``dYQ``. The saturation never acts for codes in
range, since the largest magnitude is 90.

Power terms are ``pX = min(127, (dXI**2 + dXQ**2 + 64) >> 7)`` and the same for
``pY``. They are used alike by the MIMO, the gather and the update.

The tap window of slot ``s`` holds ``x_j`` for ``j = 0 .. 4T+1``:
``x_(4t+i)`` is input ``i`` (0 to 3 for dXI, dXQ, dYI, dYQ) of slot ``s - t``
for tap ``t = 0 .. T-1``, then ``x_(4T) = pX`` and ``x_(4T+1) = pY`` of slot
``s``. Where ``s - t`` is negative, the value comes from slot ``8 + s - t`` of
the last valid word before the current one, and is zero when no valid word has
been accepted since the compute reset. Coefficient ``j`` of a row multiplies
``x_j``.

Each output ``o`` (0 to 3 for XI, XQ, YI, YQ) is::

    y_o = sum over j of c8[o][j] x_j          (20 bits, exact)

The slicer rounds and decides per output::

    q    = y >>> 7, and q + 1 where the remainder (y mod 128) is above 64,
           or is 64 and q is odd                (round half to even)
    soft = sat6(q)
    dec  = -24 for soft < -16, -8 for soft < 0, 8 for soft < 16, else 24
    e    = sat12(y - 128 dec)

``soft_data`` carries ``soft`` for a valid word and zero for an invalid one.
The error is computed for every word.

Neighbor chain and wrap
~~~~~~~~~~~~~~~~~~~~~~~

The chain carries ``T - 1`` lanes of four de-rotated samples and a valid bit.
Each tile registers its own de-rotated sample into east lane 1, captures west
lane ``k`` into west register ``k`` and drives east lane ``k + 1`` from west
register ``k``. Lane ``k`` therefore arrives ``k`` cycles after lane 1 left,
and each tile delays its own sample and earlier lanes to the last lane.

Every west lane has a wrap register in series before its west register. It
loads the lane when the lane's valid bit is high, and is cleared by reset. The
strap ``first_slot``, high only on tile 0, makes the west register take the
wrap register rather than the lane. At the edge at which every other tile
captures the current word's neighbors, tile 0 captures the last valid word's
slots 7 down to ``9 - T``, and its east lanes pass them on to tiles 1 to
``T - 2``. The valid bit of every lane is the current word's. The path from
tile 7's east registers to tile 0's wrap registers crosses the block in one
cycle with only repeaters on it.

Update engine
~~~~~~~~~~~~~

The engine holds ``c16[o][j]`` for four rows of ``4T + 2`` coefficients. Its
cycle counter ``n`` is 0 at the first running edge after a compute reset (see
Resets) and steps at every edge after it. At each edge it does three things:

* Broadcast: it sends row ``r = n mod 4`` as ``c16 >>> 8`` of the values held
  just before the edge. Each tile writes the row into its own copy three
  edges later.
* Request: it asks slot ``s = (n div 4) mod 8`` for row ``r``. A slot is asked
  for four rows in a row. At the first of them (``r = 0``, edge ``g0``) the
  tile captures the tap window of the word then in its window stage, and four
  edges later that word's four errors. The four requests of the group all use
  that word, whose soft values leave the tile at edge ``g0 + 6``, each with the
  error of its own row.
* Write: the request issued at edge ``g`` writes its row at edge ``g + 13``::

      c16[r][j] = sat16(c16[r][j] - rnd(e x_j, MU))

  where ``rnd(p, m) = p`` for ``m = 0`` and otherwise
  ``sign(p) ((|p| + 2**(m-1)) >> m)``, which rounds to nearest with ties away
  from zero. The write takes place only when the gathered word is valid and
  ``ADAPT_EN`` is set, both as held just before edge ``g + 13``. ``MU`` is read
  as held just before edge ``g + 12``.

A coefficient preload of row ``r`` that lands at edge ``P`` writes its
coefficient at ``P``, and drops every update of row ``r`` issued at edges
``P - 13`` to ``P - 1``, including one that would write at ``P``. Updates of
other rows are not affected. A readback that lands at edge ``P`` returns the
value held just before ``P``.

After a compute reset, ``c16[o][4t+i]`` is 16384 (``c8 = 64``) where ``t = 0``
and ``i = o``, and zero elsewhere. Each tile's copy takes the same values in
reset, so that a tile filters as the identity until the first broadcast.

Capture buffer
~~~~~~~~~~~~~~

Two ``fakeram_256x64`` (single port) form 256 entries of 128 bits. A start
written to ``CAP_CTRL`` that lands at edge ``E`` fills entry ``i`` with the
source as registered at edge ``E + i``, for ``i`` = 0 to 255, whether the word
there is valid or not. The sources and entry formats are given with
``CAP_CTRL`` in :doc:`interface`. While a capture runs the buffer cannot be
read, and a read of ``CAP_RDDATA`` gets an ERROR response.

Pipeline and latency
--------------------

A word presented with ``smp_valid`` high is captured at the port at edge ``p``.
The table gives the edge at which each stage registers it. The latency from the
delay buffer's read address register (edge ``p + 14``) to the soft-value port
is ``9 + T`` cycles, 12 at ``T = 3``, against the limit of 15. The latency from
port to port is ``L = 23 + T`` cycles: ``soft_data`` shows the word's result
after edge ``p + L``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Place
     - Stage
   * - p
     - north band
     - port register
   * - p + 1
     - south band, under the slot's tile
     - westward transport
   * - p + 2
     - west region
     - input register (feeds the buffer write at p + 3 and the tone path)
   * - p + 3
     - tone path
     - slot products (reads ``TONE_POL`` and ``w_s``), NCO phase step (reads
       ``f``, ``FRAME_LEN``, ``FRAME_STEP``)
   * - p + 4, p + 5
     - tone path
     - word sum; NCO table lookup
   * - p + 6, p + 7
     - tone path
     - word mix products, ``V'``
   * - p + 8
     - tone path
     - filter (reads ``TONE_SHIFT``)
   * - p + 9 to p + 14
     - tone path
     - CORDIC pre-rotation, then two iterations a stage
   * - p + 14
     - west region
     - delay buffer read address
   * - p + 15
     - tone path; SRAM
     - angle index ``k_ref``; read data
   * - p + 16
     - west region
     - read register (invalid words zeroed); reference register
   * - p + 17
     - north band, middle
     - eastward transport of samples and reference
   * - p + 18
     - tile
     - input registers
   * - p + 19, p + 20
     - tile
     - de-rotation products; de-rotated sample (east lane 1)
   * - p + 21
     - tile
     - west register of lane 1, wrap register of lane 1, power terms
   * - p + 20 + k
     - tile
     - west register of lane ``k``
   * - p + 19 + T
     - tile
     - tap window aligned (window stage)
   * - p + 20 + T
     - tile
     - MIMO products (read the tile's coefficient copy)
   * - p + 21 + T, p + 22 + T
     - tile
     - partial sums, output sums ``y``
   * - p + 23 + T
     - tile
     - soft values, decisions and errors (drive ``soft_*``)

A register read by a stage is taken as it is held just before the stage's
edge, so a setting that lands at edge ``E`` applies to the stages at edges
``E + 1`` and later.

The update loop, from the engine's request at edge ``g``:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - g
     - request register in the engine (``gat_sel``, ``gat_row``)
   * - g + 1, g + 2
     - transport; tile input register
   * - g + 3
     - tile captures the tap window (first request of a group)
   * - g + 7
     - tile captures the errors (first request of a group)
   * - g + 8
     - tile's gather output register
   * - g + 9
     - gather reduction: tiles 4 to 7 ORed into a register in the south band
       under tiles 3 and 4, tiles 0 to 3 into a register in the west region
   * - g + 10
     - engine input register (OR of the two halves)
   * - g + 11, g + 12
     - products ``e x_j``; rounding (reads ``MU``)
   * - g + 13
     - write (reads ``ADAPT_EN``)

The broadcast at edge ``b`` reaches the tile's input register at ``b + 2`` and
its coefficient copy at ``b + 3``.

Resets
------

Both resets are active low. Every register behind them uses a synchronous
reset, since no ASAP7 scan flop has an asynchronous one. Only the
synchronizer flops are off the scan chains.

``rst_n`` resets the compute side. It is asserted asynchronously and released
through a two-flop synchronizer in the west region, followed by a reset
pipeline to the north band and the tiles. Let ``k`` be the first ``clk`` edge
after ``rst_n`` rises. Every compute-side control and state register (valid
bits, counters, NCO, filter, slot phasors, wrap registers, coefficients,
settings) is held at its reset value at each edge up to ``k + 3`` and runs from
edge ``k + 4``. Wide data registers have no reset: they take their sources'
reset-state values within eight edges, which the minimum reset length covers.
After reset the reference register therefore holds ``C[71]``, ``S[71]`` (the
angle of a cleared filter), and the sample, transport and gather registers hold
zero. Edge ``k + 4`` is
cycle ``n = 0`` of the update engine, and a word presented with ``smp_valid``
high at edge ``k + 4`` is accepted. In silicon, where ``rst_n`` rises within
the synchronizer's setup window, ``k`` is that edge or the next, and the whole
schedule moves with it. Behaviour is guaranteed from the later one.

While ``rst_n`` is low, ``soft_valid`` falls within three edges, words are not
accepted, and every setting returns to its reset value. ``rst_n`` must stay low
for at least 12 ``clk`` cycles and at least 4 ``hclk`` cycles, whichever is
longer. That covers the synchronizer, the reset pipeline, and one handshake
round trip in the fabric domain.

``hresetn`` resets the fabric side (the AHB-Lite slave and its half of the
crossings). AHB allows it to be asserted at any time and releases it
synchronously to ``hclk``. It passes through two ``hclk`` flops, and the
fabric side's reset is active while both ``hresetn`` and the synchronized copy
are low, so that assertion acts two edges later at an ``hclk`` edge and
release acts at once. An address phase at the first ``hclk`` edge at which
``hresetn`` is high is accepted. ``hresetn`` must stay low for at least 4
``hclk`` cycles, which also covers 3 ``clk`` cycles for the compute side to
see it. A fabric reset alone leaves the compute side running with its
settings.

Each domain's reset state is synchronized into the other. A transfer that is
cut by either reset is abandoned on both sides and never replayed. The write
of such a transfer may or may not have landed. The details are in
:doc:`interface`.

Clocks
------

``clk`` (888.889 ps) and ``hclk`` (2.5 ns) are asynchronous. In functional use
``hclk``'s period must be more than twice ``clk``'s: after ``hresetn`` rises,
the compute side must see the fabric reset end before it sees the next ``req``
rise. The rated periods meet it, and two ``NCO_FREQ`` writes then always land
more than eight ``clk`` edges apart. The port budgets
count from the mean arrival of ``clk`` at the block's port registers, at each
corner: the integrator balances the front end's and the decoder's clocks to
the insertion published in :doc:`integration` for each corner. Under that
reference the 400 ps output budget leaves 462 ps for clock-to-output and the
path to the pin, and the 0 ps minimum input delay needs no padding. The
insertion itself is limited to 350 ps from the tile's clock pin and 595 ps
from the ``clk`` port to any flop, with 80 ps of skew within a tile and
100 ps across the block.

``clk`` enters on the west edge and runs as a designed trunk in the north band
to the top's registers, the SRAMs and each tile's clock pin, which is in the
middle of the tile's north edge. The trunk runs to the middle of the tile row
and splits in halves down to the tile pins, so that each pin sits behind the
same cells and the same wire. Every register group of the top (the west region
and the band over each tile) hangs behind a chain of delay cells that brings it
to the tiles' own insertion after their pins. ``hclk`` reaches only the west
region.

The trunk is repeated so that its wire stays a small part of each stage, and
the repeaters are the same cell as the groups' delay cells, so that every
branch scales alike between corners. The figures below are the platform's
layer values and the slow-corner Liberty.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Layer
     - M6, the horizontal layer over the tiles
   * - M6 wire
     - 11.9 ohm/um, 0.176 fF/um
   * - Repeater
     - BUFx12f, 2.26 fF input, about 0.5 kOhm output, 19.7 ps into 11.5 fF
   * - Pitch
     - at most 80 um, so up to 0.95 kOhm and 14 fF of wire a stage (65 um
       legs to the middle, then 60, 60 and 30 um)
   * - Stage
     - about 28 ps at SS, of which the wire's own RC is about 6 ps
   * - Stages
     - 10 from the port to each tile pin (root, five to the middle, then two,
       one and one)

The 595 ps limit at SS is spent as below. The figures of version 1.1 are the
routed block of the clean run of commit 22d1bd0 (``runs/clock_insertion.rst``),
timed flat. Every row counts from the ``clk`` port, with the port driver of
the constraints (BUFx4) included. Version 1.1's latest flop sits at 594.9 ps, a
register of the west group ``west11``, 17.9 ps after the latest tile flop. The
next layout must bring every flop to 565 ps or earlier at SS.

.. list-table::
   :header-rows: 1

   * - Point at SS, from the ``clk`` port
     - Version 1.1 (ps)
     - Budget (ps)
   * - Tile pins, through the port driver and 10 trunk stages
     - 372.5 to 395.2, tiles 0 to 3 the later
     - at most 383, the halves within 5 of each other
   * - Tile tree, pin to flops (6 levels, not changed)
     - 164 to 182, mean 175
     - 182
   * - Latest tile flop
     - 577.0
     - 565
   * - Each group's flops, behind its delay chain
     - latest 594.9, 17.9 after the latest tile flop
     - within 12 of the group's mean, the mean within 5 of the tiles' mean
   * - Latest flop of the block
     - 594.9
     - 565

The port registers are the sample registers of ``u_inport`` in the band
groups and the tiles' slicer registers that launch the soft values, and all of
them hang behind the tile pins. Sign-off holds them within 5% of the period
(44.4 ps) of their mean at each corner. The layout aims at 35 ps at SS, TT and
FF, to keep margin for the balance's error.

Five rules hold the budget:

* The trunk's nets carry a non-default rule of double spacing. In version 1.1
  the west half's legs picked up 45.8 fF of coupling from the band's
  broadcast buses against 20.9 fF in the east, which made tile 1's pin
  22.7 ps later than tile 5's (about 0.9 ps per fF). The router has no
  shielding, so mirror legs (tile 1's and tile 5's, and so on) must end within
  3 fF of coupling of each other, and their pins within 5 ps. If the spacing
  leaves more, the trunk's row moves off the broadcast buses.
* The groups are balanced again in the first repair round on the routed
  layout, on the extraction that the round reads, towards the tiles' mean
  arrival as routed (175 ps behind the pin at SS). Version 1.1 balanced them
  once on the placement and once on the global routes, whose estimate put the
  tile pins 32.4 ps late, against a tile insertion of 164 ps. Each delay chain
  starts at its trunk net, so that no chain head loads a trunk leg far from
  it. Hold is repaired after the balance, as in every round.
* Every group's flops lie within 12 ps of the group's mean. The west groups
  ``west10`` and ``west11`` are split to meet it.
* After the last repair round each group's mean is checked against the tiles'
  mean at SS, TT and FF on the extraction that sign-off reads, and the
  groups are balanced again where one is more than 5 ps away.
* The balance moves the west region 15 to 30 ps earlier against the tiles.
  That takes setup from the paths out of the tiles into the west region (the
  gather halves and the westward sample transport) and hold from the paths
  out of the west region. Their slack is checked on the routed layout before
  the balance is accepted.

Estimated on the routed arrivals of version 1.1, the first three rules bring
the latest flop to about 570 ps at SS and the block's skew to 43.8, 38.6 and
43.7 ps at SS, TT and FF, with the port registers' skew (the probe's set of
401) at 20.5, 24.2 and 26.4 ps. That is 5 ps short of the budget. The missing
part must come from the trunk, either from the spacing, which the estimate
does not count beyond matching the halves, or from a trunk of seven stages at
legs of about 110 um instead of ten at 60 to 65 um. The stage model puts the
tile pins about 25 ps earlier with seven stages (10 to 40 ps), but the model
is 82 to 105 ps short of the measured trunk, its legs of 1.3 kOhm come back
towards the 2.2 kOhm legs whose extractions disagreed by 38 ps, and the edge
at the tile's clock pin grows to 60 to 70 ps at SS. The seven-stage trunk is
therefore used only after a trial of its own has shown the gain on the routed
layout, the extraction within 5 ps of sign-off's on every leg, the port
registers within 35 ps at FF, and the tile's boundary arcs within 10 ps of
its views at the new edge. The tile's own tree is not changed, so its
sign-off stands.

A trunk with a buffer every 170 um had legs of 2.2 kOhm, three to four times
its driver, and the layout's extraction and sign-off's disagreed by up to
38 ps on it (``runs/timer_correlation.rst``). At most 60 um put 13 stages on
each path, and the top's registers came to 622 ps after global route, over
the 595 ps limit (``runs/closure.rst``). The repairs on the routed layout and
its final timing read OpenROAD's extraction, the one that sign-off reads, so
that what is left of the gap is seen and repaired.

Crossings between ``clk`` and ``hclk`` go through ``rxeq_sync`` and a
four-phase handshake whose data is held while it is in flight. Their timing is
bounded by ``set_max_delay`` of one compute period, with their hold checks
removed.

Tile port budgets
~~~~~~~~~~~~~~~~~

Every tile input goes into a flop and every output leaves one, so each of the
tile's budgets is what the top's part of a block-spanning path leaves over.
They count from the mean clock arrival at the tile's port registers, and
862 ps of the period remain after the setup uncertainty. The top's part is
built from these figures: 65 ps from a top register's clock to its first
repeater, 0.6 ps/um of repeated M6 in the north band (0.40 ps/um was measured
at SS with BUFx12f every 80 to 120 um, and the rest covers detours, vias and
the derate), 15 ps for the entry into the tile, and 20 ps of skew between
register groups (the block's 100 ps less the tile's 80 ps).

.. list-table::
   :header-rows: 1

   * - Ports
     - Path outside the tile
     - Outside (ps)
     - Budget, min and max (ps)
   * - ``smp_*``, ``ref_*``, ``cup_*``, ``gat_sel``, ``gat_row``,
       ``first_slot``
     - middle register of the north band, up to 240 um away
     - 65 + 144 + 15 + 20 = 244
     - input 0, 250
   * - ``rst_n``, ``scan_en``
     - reset pipeline in the west region, up to 470 um away
     - 65 + 282 + 15 + 20 = 382
     - input 0, 390
   * - ``gat_data``
     - up to 180 um along the OR chain of its half, then to the half's
       register in the west region or across tile 4 to the south band
     - 144 + 60 + 20 + 15 + 20 = 259
     - output 0, 260
   * - ``west_*``, ``scan_in``; ``east_*``, ``scan_out``
     - tile 7 to tile 0, about 500 um of M6, split evenly between the two
       tiles after the top's 320 ps
     - 300 + 20 = 320
     - input 0, 590; output -20, 590 (the east outputs hold 20 ps past the
       edge for the neighbour's skew)
   * - ``soft_*``
     - south band buffer to the block's port with its 400 ps budget
     - 400 + 40 + 20 = 460
     - output -15, 460

Floorplan
---------

The block is a strip of about 5:1 with its long edges north and south. From
west to east: the west region, tiles 0 to 7 in slot order, all in R0, and a
narrow strip east of tile 7 where the wrap lanes turn up to M6. The west
region holds the AHB slave with the clock and reset entry on the west edge,
the two capture SRAMs stacked north to south beside it, the update engine, the
tone path and the three delay SRAMs. A north band of a few rows runs the full
length above the tiles with the sample port registers, the eastward and
broadcast transport registers and the repeaters of those buses. A south band of
a few rows under the tiles holds the soft-value port buffers, the westward
middle registers of the samples and the east half's gather register, so that
the two westward buses run under the tiles. The channels between tiles are about
1 to 2 um wide and hold no cells.

The tile routes M1 to M5 and has its power pins on M5. The top routes M1 to M7
and crosses the tiles on M6 (east-west) and M7, with M6 power straps over the
tiles at a fixed pitch of about 10 um. M8 and M9 carry the top's power grid.
The tile's west lane inputs and scan inputs sit on M4 at the same offsets as
its east lane outputs and scan outputs.

Utilization is measured after placement and before the clock tree. In the tile
it is the standard-cell area, taps and buffers included and fill excluded,
over the tile's core area, with a target of 58%. At the top it is the top's own
standard cells plus the five SRAMs over the top's core area less the eight tile
footprints, with a target of 53%. At the planned sizes (0.105 um2 a cell,
26,000 cells a tile, 22,000 at the top, 2,106 um2 of SRAM), the targets and
the 5:1 aspect give a block of about 480 x 96 um, tiles of about 52 x 91 um
and a west region about 50 um wide. The sizes are derived again from the
first synthesis in :doc:`../runs/README`, and the outline is fixed at RTL
freeze.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 4715ea9 with ``TAPS`` = 4. Later RTL changes need
a reason from a report, a review or a failing test. The outlines below follow
from the utilization targets and the first synthesis at that commit
(``runs/trial_synthesis.rst``).

The tile's 19,930 cells cover 2,859.9 um2, and swapping its 3,287 flops to
scan flops adds 239.6 um2. With 3% for repair and the taps of each row, 58% at
an aspect of 1.75 gives a core of 56.376 x 98.820 um (rounded to four sites and
two rows), and with a margin of 1.08 um on each side a die of
58.536 x 100.980 um. The tile placed at 57.7% on it.

After freeze the gather changed, on the top's sign-off run at commit 78d9d69
(``runs/top_signoff.rst``). The path from tile 7 to a single register in the
west region missed setup by 41.8 ps at SS, so the OR of the tiles' answers is
split into two halves, each a chain of two-input gates written in the RTL and
ending in a register, and the engine ORs the two registers. No edge of the
specification moves, and the tile is unchanged. A copy of the broadcast
register for each pair of tiles was tried as well and dropped, since it added
3,300 tracks of global-route overflow in the band over tiles 1 and 2
(``runs/closure.rst``). A copy of the reset register for each tile was
considered and dropped (review finding T1 in :doc:`design_review`).

The top's own 32,872 cells cover 4,402 um2 without the SRAMs. The outline
allows 15% for scan flops, taps, port buffers and repair, and the five SRAMs
add 2,106.7 um2. The core is as tall as a tile plus the north band of 24
rows, the south band of 6 rows and one row, and the width follows from::

    width = ((1.15 cells + SRAMs) / 0.53 + 8 tile outlines) / height

which gives a die of 564.4 x 110.4 um (about 5.1:1), with a west region about
86 um wide. Placement added 31% to the top's cell area rather than 15%,
mostly repeaters on the east-west buses, so the top placed at 54.9% on it. The
outline is kept, since the repeaters belong to the routing that is still being
closed.

Power grid
----------

The top's grid carries 233 mA on each rail at the power corner (TT, 163.3 mW,
the top's sign-off run at commit 78d9d69) from the block's supply pins, the
M9 straps, down to the rails of the top's rows, the M4 supply pins of the
SRAMs and the M5 power pins of the tiles. Sign-off feeds each net over its M9
straps along their whole length, so the drop is taken from M9 down. Of the
2% allowed on each rail over both levels, the tile keeps 0.6% for itself and
the top has 1.4%, which is 9.8 mV of the 0.7 V supply.

Currents
~~~~~~~~

The currents below are the sign-off run's instance powers at 0.7 V: the
top's cells and SRAMs from its power check, each SRAM with its 2.0 or 2.5 mW
of macro power added, and each tile at the 11.46 mW of the tile's own
sign-off run.

.. list-table::
   :header-rows: 1

   * - Region
     - Power (mW)
     - Current (mA)
     - Where it is drawn
   * - West region cells
     - 20.5
     - 29.3
     - about 6,800 um2 of rows between the SRAMs
   * - Delay SRAMs, each of three
     - 8.2 to 8.3
     - 11.8
     - 18 VDD and 19 VSS pins on M4, 8.2 um long
   * - Capture SRAMs, each of two
     - 5.7
     - 8.1
     - 55 pins of each net on M4, 16.6 um long
   * - North band
     - 12.4
     - 17.8
     - 37 uA for each um of band
   * - South band
     - 2.6
     - 3.7
     - the soft-value buffers, and the wrap-lane buffers at the east end
   * - Each tile
     - 11.46
     - 16.4
     - 110 feed points of each net, 0.15 mA each on average
   * - Block
     - 163.3
     - 233.3
     -

A tile draws its current through the crossings of the top's M6 straps with its
eleven M5 pins of each net. These crossings are the tile's feed points, and
the tile is signed off with its sources there, so the M6 straps over the
tiles (0.288 um every 10.8 um, offset 2.7 um) are fixed. The analysis places a
tile's whole current at the middle of its M5 pins, halfway up the tile, and
so counts a further 15.4 mV along the pins from the nearest two crossings to
that point. That part lies inside the tile, in its own 0.6%, and is listed
apart below.

Drop budget
~~~~~~~~~~~

The budget follows one path from an M9 strap to a cell, a pin or a feed
point, and adds up to 9.6 mV (1.37%) at the power corner. The achieved
figures are the worst VDD drop that each layer takes in each region, found
by making the layers ideal one at a time from M9 down and taking the
difference (the grid study below).

.. list-table::
   :header-rows: 1

   * - Layer
     - Budget (mV)
     - West region
     - Delay SRAMs
     - North band
     - South band
     - Tiles
   * - V8
     - 0.2
     - 0.05
     - 0.20
     - 0.13
     - 0.06
     - 0.12
   * - M8
     - 1.7
     - 0.31
     - 1.66
     - 0.79
     - 0.34
     - 0.39
   * - V7
     - 0.4
     - 0.11
     - 0.34
     - 0.26
     - 0.10
     - 0.36
   * - M7
     - 1.1
     - 0.33
     - 0.62
     - 1.10
     - 0.33
     - 0.60
   * - V6
     - 0.6
     - 0.22
     - 0.27
     - 0.42
     - 0.16
     - 0.63
   * - M6
     - 2.0
     - 0.63
     - 0.44
     - 1.92
     - 3.68
     - 7.06
   * - V5
     - 0.3
     - 0.16
     - 0.14
     - 0.30
     - 0.10
     - 0.54
   * - M5
     - 1.5
     - 2.56
     - 0.16
     - 2.13
     - 0.07
     - (15.41 inside the tile)
   * - V4 to V2
     - 1.0
     - 0.89
     - 2.00
     - 1.73
     - 1.05
     -
   * - M2, M1 and V1
     - 0.8
     - 1.64
     - 
     - 1.73
     - 1.72
     -
   * - Total
     - 9.6
     - 6.90
     - 5.82
     - 10.50
     - 7.60
     - 9.7 (25.13 at the middle)

The tiles' column leaves out the drop along their own pins. Taken pin by pin
from the solver's currents instead, the worst feed point (tile 7) reads
14.84 mV, since the two ways of splitting a drop between layers do not agree
exactly.

The west region and the south band meet the total but not every layer. The
west region's worst cell stands in its north-east corner, where the band's
M6 strap does not reach, and the south band's worst are the wrap-lane buffers
east of the last M7 strap. The north band misses by 0.7 mV on VDD and 3.0 mV
on VSS, and the tiles by 7 mV of M6 between their feed points and the M7
straps. Both are taken up under Open items.

Straps and vias
~~~~~~~~~~~~~~~

The straps of the earlier grid (one set every 21.6 um on M7 to M9) all stay
where they were, and the straps below are added to them.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width, spacing (um)
     - Pitch of each net (um)
     - Where
   * - M1, M2
     - 0.018
     - 0.54
     - rails of every row
   * - M5
     - 0.12, 0.072
     - 5.4
     - west region and bands, with one more pair at each end of the rows
       beside the SRAMs
   * - M5 over the SRAMs
     - 0.12, 0.072
     - 1.08
     - across every M4 supply pin, 0.2 um clear of the signal pin edge
   * - M6
     - 0.288, 0.096
     - 10.8
     - whole core, cut around the SRAMs
   * - M6 over the SRAMs
     - 0.288, 0.096
     - 2.16
     - the SRAMs' whole height
   * - M7
     - 0.544, 0.128
     - 21.6 (5.4 over the west region)
     - whole core height
   * - M8
     - 1.6, 1.0
     - 21.6, and a pair beside every M6 pair
     - whole core width, so that no M6 strap is more than 2.7 um (centre
       to centre) from an M8 strap of its net
   * - M8 in the bands
     - 0.48
     - one pair in each band
     - below the ends of the M7 straps, which keep their length
   * - M9
     - 1.6, 1.0
     - 10.8
     - whole core height; these are the block's supply pins

Each crossing of two straps of a net gets one via array:

.. list-table::
   :header-rows: 1

   * - Via
     - Array
     - Cut pitch (um)
   * - V8, on a 1.6 um or 0.48 um M8 strap
     - 14 x 14 or 4 x 14
     - 0.114
   * - V7, on a 1.6 um or 0.48 um M8 strap
     - 21 x 7 or 6 x 7
     - 0.078
   * - V6
     - 4 x 7
     - 0.078
   * - V5
     - 1 x 2 wide cuts
     - kit's power via rule
   * - V4 to V2, rail to M5
     - 1 x 2, 1 x 2, 1 x 3
     - kit's fixed vias

The M6-M7 and M8-M9 cut pitches must be given to pdngen in every grid,
including the SRAMs' own. Its default arrays break the V6 spacing rule and the
GDS.

Routing tracks
~~~~~~~~~~~~~~

The grid's share of each layer's tracks, counting each strap with the
spacing that a minimum-width wire needs beside it:

.. list-table::
   :header-rows: 1

   * - Layer
     - West region
     - Over the tiles
     - North band
     - South band
   * - M5
     - 15.0% (7.5%)
     - 0.2% (0.2%)
     - 6.6% (6.6%)
     - 4.9% (4.9%)
   * - M6
     - 15.7% (8.5%)
     - 9.1% (9.1%)
     - 13.7% (13.7%)
     - 57.1% (57.1%)
   * - M7
     - 23.5% (6.3%)
     - 6.6% (6.6%)
     - 3.5% (3.5%)
     - 4.1% (4.1%)
   * - M8
     - 37.4% (14.7%)
     - 41.2% (16.5%)
     - 17.6% (0%)
     - 31.9% (0%)
   * - M9
     - 31.4% (16.8%)
     - 31.9% (15.8%)
     - 31.8% (15.7%)
     - 31.8% (15.7%)

The earlier grid's share is given in parentheses. The signal layers M5 to M7
lose no track over the tiles or the bands, and every M5, M6 and M7 strap
there is the same shape as before. M8 and M9 carry no signals. The west
region gives up M5 and M6 over the SRAMs and a sixth of its M7.

Results
~~~~~~~

The grid study is not part of the build. The drop was found with OpenROAD's own solver (``analyze_power_grid``,
OpenROAD 26Q2) on the sign-off database of the routed top at commit 78d9d69,
set up as sign-off sets it up: the same instance powers, the kit's
resistances per square and per cut, and each net fed over its M9 straps.
For the new grid the earlier grid was removed from a copy of that database
and the new one built on it with pdngen. Rebuilding the earlier grid the
same way gave the sign-off run's own 8.01% and 7.73%.

.. list-table::
   :header-rows: 1

   * - Region
     - VDD worst / median, before (mV)
     - VDD worst / median, after (mV)
     - VSS worst / median, before (mV)
     - VSS worst / median, after (mV)
   * - West region cells
     - 30.76 / 11.48
     - 6.90 / 1.70
     - 30.31 / 9.15
     - 7.75 / 1.72
   * - Delay SRAMs
     - 56.05 / 50.14
     - 5.82 / 5.44
     - 54.09 / 48.36
     - 7.83 / 7.15
   * - Capture SRAMs
     - 14.32 / 13.54
     - 1.21 / 1.20
     - 14.03 / 12.95
     - 1.33 / 1.33
   * - North band
     - 18.97 / 11.35
     - 10.50 / 4.69
     - 22.29 / 12.70
     - 12.81 / 5.26
   * - South band
     - 14.07 / 3.90
     - 7.60 / 2.53
     - 10.77 / 3.23
     - 7.71 / 2.30
   * - Tile feed points next to the middle, worst and median tile
     - 26.08 / 16.26
     - 14.84 / 10.67
     - 23.79 / 15.85
     - 15.94 / 11.31
   * - Tile middle, as the solver counts it
     - 31.83 / 29.19
     - 25.13 / 23.74
     - 29.62 / 27.48
     - 25.54 / 23.82
   * - Block
     - 56.05 (8.01%)
     - 25.13 (3.59%)
     - 54.09 (7.73%)
     - 25.54 (3.65%)

The "before" figures are the sign-off run's (commit 78d9d69, its ``ir``
files). The "after" figures are the grid study's. The tiles'
feed-point figures add the drop along each M5 pin segment, from the solver's
currents, to the voltage at the tile's middle. Tile 7 is the worst of the
eight, since its east part lies 13 um beyond the last M7 strap. Tiles 0 to 6
read 10.2 to 10.9 mV on VDD and 10.8 to 11.5 mV on VSS.

You can check the grid itself with pdngen and OpenROAD: pdngen builds it
without a warning, ``check_power_grid`` finds every shape of both nets
connected, and the router's rule check (``drt::check_drc``) on the grid and
the placed cells, with the signal wires taken off, reports no marker, as it
does for the earlier grid.

Tiles' straps
~~~~~~~~~~~~~

The analysis gives a hardened block one node of each net, at the middle of its
pins, and puts the tile's whole current there, so with the grid above the
block's worst drop stays the tiles': 25.13 and 25.54 mV (3.59% and 3.65%) in
the sign-off run of commit 008b220. The grid designed for the tiles below
gives them straps of their own, a macro grid over each tile in the grid
script, which the flow builds from commit 579219f on. The grid:

* M6 at the places where the top grid runs it over the tiles, so that the
  tile's 110 feed points of each net stay, and one more M6 pair astride the
  tile's mid-height (VDD 0.192 um below it, VSS 0.192 um above), which adds
  11 feed points of each net;
* M7 pairs 0.288 um wide every 10.8 um, each VSS strap over a VSS pin of the
  tile, which take the current from the M6 up to the M8 straps within 5.4 um.

They are kept only over each tile's middle, between its M6 pairs 22.68 and
76.68 um above its origin. Over the lower and upper 23 um of each tile, where
the bands' buses run on M6 and M7 (about four fifths of the M6 and M7 wire
over the tiles lies there in the routed top of commit 008b220), the top
grid's 0.544 um M7 pairs every 21.6 um stay as they were. Where the tiles'
pitch of 10.8 um puts one of their M7 straps on one of the top grid's over
the M6 pair that both land on (over tiles 2 and 4), the tile's strap stops
0.2 um short of it, and the build stops if two M7 straps of VDD and VSS over
the tiles come within 0.1 um.

The layout flow builds these straps only on the routed layout, at the start
of the repair stage, whose round 0 routes the signal wires that they cross
around them before the repair rounds time and repair the layout; the
placement and every route before that stage are those of the grid above.
Each round runs in a session of its own, and after the first a cell sized in
place keeps its nets' wires (the record of the static drop over the tiles).
Built over the whole tile, or before placement or routing, the same straps
changed the global route, and every routing trial ended 55 to 175 ps short
of setup on the block's longest one-cycle paths after the repair stage (the
record of the static drop over the tiles).

Over the tiles' middle the M7 straps take 8.1% of the tracks against 6.6%
before; over their lower and upper parts nothing changes.

Built the same way on a copy of the sign-off database of commit 008b220 and
analysed as in the grid study, this grid gives a worst drop of 7.99 mV on VDD
(south band wrap-lane buffers) and 8.92 mV on VSS (tiles). The tile's own
sign-off run with the 121 feed points of each net passed with 2.88 mV
(0.41%) of its 0.6%.

Open items
~~~~~~~~~~

* With the tiles' straps, sign-off's drop check reads 1.1564% on VDD and
  1.2747% on VSS (clean sign-off run of commit 943f8f2), under the top's
  1.4% with 0.13 points to spare on VSS at the middle of tile 3: the margin
  is thin, and a change of the tiles' current or of the straps over them
  needs the check again.
* The north band's worst cells were the bottom rows over tile 1, 2.5 um below
  the band's M6 strap (10.50 mV on VDD, 12.81 on VSS, on the database of
  78d9d69; 7.13 and 7.64 mV in sign-off at 008b220).
* The block's supply pins are 52 M9 straps of each net at 10.8 um.
  :doc:`integration` tells the chip's top-level owner to feed every one.

Scan and test
-------------

Every flop but the synchronizers' is on a scan chain, each chain in one clock
domain. Each tile has four chains from ``scan_in[3:0]`` on its west edge to
``scan_out[3:0]`` on its east edge, and the top links them through tiles 0 to
7 into the block's ``scan_in[3:0]`` and ``scan_out[3:0]``. The top's own flops
form three ``clk`` chains and one ``hclk`` chain on ``scan_in[7:4]`` and
``scan_out[7:4]``. Clock gates (``rxeq_icg``) take ``scan_en`` on their test
enable. In mode ``func`` ``scan_en`` is held at 0, and in mode ``shift`` at 1
with both clocks at 10 ns.

Verification
------------

The reference model (``tb/rxeq_model.sv``) follows this document cycle by
cycle at the points where state is read or written: the port, the NCO and
filter, the tile's coefficient copies, the update engine and the capture
buffer. The testbench (``tb/rxeq_tb.sv``) drives the ports and compares
``soft_valid`` and ``soft_data`` with the model bit for bit in every cycle,
and AHB read data wherever the result is defined. Its runs are listed in
:doc:`verification`.
