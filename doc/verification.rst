Verification
============

The testbench ``rxeq_tb`` drives one ``rxeq`` through its ports and runs the
reference model ``rxeq_model`` beside it. The model is written from
:doc:`plan` and :doc:`interface` alone and steps at every edge of both clocks.
It therefore knows at which ``clk`` edge each register access lands, and it
predicts the soft values of every compute cycle and the AHB response of every
bus cycle. Both are compared with the block as the run goes.

Running the bench
-----------------

``make bench-taps`` builds the bench in the simulator at ``TAPS`` 2, 3 and 4,
each from a copy of the package under ``build/bench_taps/``, and runs every
line of ``tests/cases/runs.txt`` at each tap count. The bench takes its own
``TAPS`` from the package and is given the same value, so the two always
agree. Each run leaves its log beside its build, and the target fails if any
run fails.

You can repeat a single run from the project's root with the plusargs of its
line, for example ``build/bench_taps/4/obj/bench +test=ahb +seed=8``. The
sign-off bench check builds the bench in Verilator at the package's ``TAPS``
and runs the lines of the design description. Give it an output folder of your
own::

    signoff run signoff/rxeq.toml --only design,bench --out build/<you>/so

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Default
     - Meaning
   * - ``+test=NAME``
     - ``workload``
     - the run, from the table below
   * - ``+seed=N``
     - 1
     - seed of the stimulus and of the run's random choices
   * - ``+period_ns=R``
     - 0.888889
     - ``clk`` period, rounded to whole picoseconds; ``hclk`` is 2.5 ns
   * - ``+max_errors=N``
     - 1
     - mismatches printed before the run fails
   * - ``+soft_check=0``
     -
     - turns off the soft-value comparison while you debug the bus
   * - ``+cycles=N``
     - 6000
     - length of the workload
   * - ``+phase_step=N``
     - 1
     - picoseconds between the phase points of ``ahb``
   * - ``+entries=N``
     - 256
     - capture entries read back after each capture
   * - ``+cut_step=N``
     - 290
     - picoseconds between reset assertions across a transfer in ``resets``,
       and a third of the step used at the exact minimum lengths
   * - ``+reset_step=N``
     - 250
     - picoseconds between the assertion phases of the minimum-length resets
       in ``resets``, over one ``hclk`` period
   * - ``+fault=NAME``
     -
     - injects one of the faults listed under Reset, crossing and throughput
       rules, after which the run must fail
   * - ``+verilator+rand+reset+2 +verilator+seed+N``
     -
     - starts every register of the block and the SRAM models at a random
       value (the simulator's own plusargs)
   * - ``+rounds=N``
     - 6
     - rounds of ``adapt`` and ``power``

A run prints a short line for each step, then how many output words and bus
cycles it compared, and ends with ``BENCH PASS``. A mismatch prints the edge,
the value seen and the value expected, followed by ``BENCH FAIL``. A watchdog
fails a run that has not ended after 2 ms of simulated time, and a transfer
that waits more than 4000 ``hclk`` cycles fails as a hang.

What is compared
----------------

``soft_valid`` and ``soft_data`` are compared at every ``clk`` edge once the
first compute reset has acted. For the first two edges after ``rst_n`` falls
the bench also accepts zero, since the specification only says that
``soft_valid`` falls within three edges.

``ahb_readyout`` and ``ahb_resp`` are compared in every ``hclk`` cycle while
the model follows the bus, and ``ahb_rdata`` in the last cycle of every read
whose value is defined. For ``STATUS`` the value before or after the address
phase edge is accepted. An ERROR response must be two cycles long in every
run.

The model stops following the bus when either reset is asserted, and when a
read of ``CAP_RDDATA`` is refused during a capture, because the specification
does not fix the timing of those responses. The bench then checks only the
form of each response and that the transfer ends. It reads back whatever a cut
write may have changed and copies the value into the model. Once the bus has
been quiet for twelve ``hclk`` cycles, the model takes up the bus again.
Reads of ``CAP_STATUS`` and ``CAP_RDDATA`` that land within a few edges of
the end of a capture are not compared, since the edge at which a capture stops
running is not specified.

The model takes the following readings where the specification leaves a
choice.

* The reference of an invalid word is the CORDIC result of the filter state
  held after edge ``p + 8``. Only capture source 0 shows it.
* The slot phasors and the NCO's advance hold a new ``NCO_FREQ`` after edge
  ``E + 8``, so the stages at ``E + 9`` and later use it.
* A read of ``CAP_RDDATA`` lands at ``c1 + 2`` and raises ``ack`` at
  ``c1 + 4``.
* The frame counter compares ``fcnt + 1`` with ``FRAME_LEN`` as a 17-bit
  number.

Stimulus
--------

Random PAM4 symbols (levels -3, -1, 1 and 3 times 7 codes) pass through a
polarization rotation, an optional power-dependent term on XI, the carrier tone
at the frequency and frame steps that the run programs, and a slowly wandering
laser phase, and are quantized to 6 bits. Invalid words carry random bits,
which the block must ignore. The host side is an AHB-Lite master that can
pipeline transfers, insert idle and busy cycles, and address a second slave
with wait states, so that ``ahb_ready`` also falls while this slave has an
address phase pending. The master can also place an address phase at a chosen
``hclk`` edge, and the bench can stretch one low phase of ``hclk`` to put that
edge at any picosecond against ``clk``.

With this stimulus ``MU`` 11 to 14 adapt smoothly. ``preload`` uses ``MU``
0 on purpose, to drive the coefficients into saturation.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``workload``
     - Sustained full-rate traffic with adaptation on, the power workload.
       Prints ``FIGURE symbols_per_cycle`` from the first to the last valid
       output, and fails unless every valid word sent comes out in one
       unbroken run of valid outputs, which is 8.0 symbols a cycle.
   * - ``slots``
     - Preloaded weights on every tap and on the power terms, so that slots 0
       to ``T - 2`` show the wrapped values bit for bit, at full rate, with
       one-cycle and long gaps, with updates from wrapped windows, and after a
       compute reset that must clear the wrap registers.
   * - ``gaps``
     - One-cycle gaps, long gaps and random valid patterns with adaptation on.
   * - ``frames``
     - ``FRAME_LEN`` and ``FRAME_STEP`` with back-to-back frames, idle cycles
       inside frames, a quarter-turn step, frame lengths of 1, 37, 3 and 0,
       ``NCO_FREQ`` changes in traffic, and ``TONE_SHIFT`` and ``TONE_POL``
       changes in traffic.
   * - ``first``
     - After ``rst_n``, a word at ``k + 4`` (with traffic at full rate through
       the reset), an access refused at ``h + 1`` and one accepted at
       ``h + 2``. A capture of update records started at ``h + 2`` after a
       compute reset that follows preloads of every coefficient. After
       ``hresetn``, a write, a read and a ``STATUS`` read from the first edge
       with ``hresetn`` high. After both, ``STATUS`` and a refused access at
       that edge.
   * - ``resets``
     - Each reset alone and both together in traffic from a random start
       state, first held a little over their minimum lengths and then for
       exactly those lengths. ``rst_n``, ``hresetn`` and both asserted at
       steps of 290 ps from two cycles before a write to twelve cycles after
       it, and ``hresetn`` at steps of 50 ps around the edge at which the
       request rises. The same again at exact minimum lengths every 870 ps,
       where a quarter of the transfers are reads of ``CAP_RDDATA``. After
       each, every setting is read back. When ``hresetn`` falls the bench's
       master drops its write data, as a master in reset may. A cut write
       must have landed whole or not at all, a cut read must have stepped
       ``CAP_RDADDR`` at most once, and no other setting may change. Writes driven onto the bus while
       ``hresetn`` is low must be ignored. The run brings the block up from
       random register contents with both resets at their minimum lengths.
   * - ``regs``
     - Reset values, every register with all bits set, random bits and zero,
       every coefficient, ERROR for each wrong size, unaligned address,
       unmapped address and read-only write, pipelined transfers, idle and
       busy transfers, transfers to another slave with wait states, and random
       mixes.
   * - ``ahb``
     - A coefficient read followed at once by a write of ``CTRL``, ``MU``,
       ``TONE_SHIFT`` or ``FRAME_STEP``, with the read's request placed at
       every picosecond of the ``clk`` period, in full-rate traffic with
       adaptation on. Captures started at chosen phases, whose first entry
       gives the landing edge exactly, and ``NCO_FREQ`` writes at the same
       phases.
   * - ``preload``
     - Preload of every coefficient while idle, then traffic. Preloads in
       traffic at random phases against updates of the same row in flight, each
       followed by a readback of that coefficient and one of another row.
       Readback of every coefficient during updates, and saturation at both
       ends.
   * - ``capture``
     - Capture of each source and slot group with every entry read back, a
       read of ``CAP_RDDATA`` during a capture, a start during a capture, and
       the read address wrapping.
   * - ``adapt``
     - A long adaptation run at ``MU`` 11 and 12 with every coefficient read
       back each round, so that rounding with ties away from zero is checked.
   * - ``power``
     - A channel whose XI carries a term proportional to the power, with the
       main taps preloaded near their final gain. Within six rounds of 2500
       cycles the pX weight of the XI row must fall below -1024 (``c16``) and
       at least 1024 below the pY weight of the YI row, whose channel has no
       such term. A burst of symbols past full scale then clips at the
       converter's rails and must take both power terms to 60 or more (63 is
       their largest value).

Reset, crossing and throughput rules
------------------------------------

The reset rules of :doc:`plan` (Resets) and :doc:`interface` (The crossing,
Requests on one resource), and the rate of eight symbols a compute cycle, are
covered by the runs in the table. Every run compares the soft values and, while
the model follows the bus, every AHB response with the model, so a word
accepted while the compute side is held or a setting that survives a compute
reset shows up as a mismatch without a check of its own.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Rule
     - Runs
     - What is driven and checked
   * - ``rst_n`` alone
     - ``resets``, ``first``, ``slots``
     - ``hresetn`` stays high, and every setting reads back at its reset
       value afterwards. With ``rst_n`` alone still low, ``STATUS`` reads 1
       and a compute-side access gets ERROR (``first``, after ``hresetn`` has
       been released).
   * - ``hresetn`` alone
     - ``resets``
     - The compute side runs on. Soft values are compared through the reset,
       and every setting and some coefficients read back unchanged. Writes
       driven onto the bus during the reset are ignored.
   * - Either reset in mid-traffic
     - ``resets``, ``first``
     - Words at full or random rate run through each assertion and release.
       After ``rst_n`` the first word accepted is the one at ``k + 4``.
   * - First access after ``rst_n``
     - ``first``, ``resets``
     - An access at ``h + 1`` gets ERROR. A write at ``h + 2`` is taken at
       exactly that edge and read back. ``first`` does this at one phase of
       the two clocks, and ``resets`` at ten phases for each of
       ``rst_n`` alone and both resets, half of them at each edge.
   * - First access after ``hresetn``
     - ``first``, ``resets``
     - A write of ``CAP_RDADDR`` at the first ``hclk`` edge with ``hresetn``
       high is taken at that edge and read back, at ten phases. After both
       resets, a compute-side access at that edge gets ERROR because
       ``rst_n`` is still low.
   * - Minimum lengths, alone and together
     - ``resets``
     - ``rst_n`` is held for exactly 12 ``clk`` cycles (10.667 ns, more than
       4 ``hclk`` cycles) and ``hresetn`` for exactly 4 ``hclk`` cycles,
       alone and asserted at the same instant, at ten phases 250 ps apart
       over the ``hclk`` period. The bring-up of the run uses the same
       lengths.
   * - Random start state
     - ``resets``
     - Before each reset the bench writes random settings, frame settings and
       coefficients, runs random traffic and starts a capture, in ``first``
       and ``resets`` alike. ``resets`` also starts with every register of
       the block at a random value.
   * - Each cycle of a transfer
     - ``resets``
     - ``rst_n`` (held long) and ``hresetn`` (low over four or five ``hclk``
       edges) are asserted every 290 ps from two ``hclk`` cycles before a
       write's address phase to twelve after it, and both together every
       870 ps. The three are then repeated every 870 ps over the same span
       with each reset held for exactly its minimum length, where a quarter
       of the transfers are reads of ``CAP_RDDATA``. No transfer may hang or
       be replayed, every ERROR lasts two cycles, and the settings are read
       back as in the ``resets`` row of the Runs table.
   * - Eight symbols a compute cycle, sustained
     - ``workload``
     - 6000 cycles of full-rate traffic with adaptation on. The run fails
       unless every valid word comes out and the valid outputs form one
       unbroken run.

The cut sweep of ``hresetn`` alone runs with traffic stopped, because a cut
write that lands in the block before the model adopts it would move the
coefficients or the data path ahead of the model. ``hresetn`` in traffic is
covered by the phase sweep, whose write is to ``CAP_RDADDR``.

Results
~~~~~~~

Every run passed at every tap count with
``make bench-taps BENCH_DIR=build/verif/bench_taps BENCH_THREADS=4`` on the RTL
of commit 031ddbb, with this testbench and run list. The figures below are from
that run. On commit 13cfaf3, with one broadcast register again and the
workload's count taken only from words compared with the model, every run
passes again at ``TAPS`` 2, 3 and 4 (``make bench-taps``), and sign-off's
bench (16 items) and gate-level runs (24 items, from all ones and two random
start states) pass on the routed top of commit 008b220.

At the release commit 92e3f20 (version 1.0; the RTL and testbench are those of
13cfaf3), in a clean clone: every run passes at ``TAPS`` 2, 3 and 4
(``make bench-taps BENCH_DIR=build/verif/bench_taps BENCH_THREADS=4``, 36
runs), and ``make signoff`` gives, at both levels, sign-off's bench (15 items
on the tile, 16 on the block), gate-level runs (24 items each), coverage
(100% of lines and branches), mutants (tile 29 of 30 and 18 of 20 caught,
block 30 of 30 and 20 of 20), the scan shift through every chain and the
reset from X of the tile, of the block and of the RTL at ``TAPS`` 2, 3 and 4,
all passing.

At the release commit 8d33a86 (version 1.1), whose RTL and testbench are
those of 92e3f20, ``make signoff`` in a clean clone gives at both levels
sign-off's bench (15 items on the tile, 16 on the block), gate-level runs (24
items each), coverage (100% of lines and branches), mutants (tile 29 of 30 and
18 of 20 caught, block 30 of 30 and 20 of 20), the scan shift through every
chain and the reset from X of the tile, of the block and of the RTL at
``TAPS`` 2, 3 and 4, all passing. ``make bench-taps`` was not run again for
version 1.1, since neither the RTL nor the testbench changed.

At commit 2d3f424, where ``req`` rises only while ``hresetn`` is high and the
bench's master drops its write data when ``hresetn`` falls, every run passes
at ``TAPS`` 2, 3 and 4 (``make -j3 -k bench-taps BENCH_DIR=build/bench_after``,
36 runs). The figures of ``first`` and ``resets`` below are from that run;
the workload's are the same as before. In the clean ``make signoff`` of
commit bfe8b80 (``runs/release.rst``), whose RTL and testbench are those of
2d3f424, sign-off's bench (15 items on the tile, 16 on the block), gate-level
runs (24 items each), coverage (100% of lines and branches) and mutants (tile
29 of 30 and 18 of 20 caught, block 30 of 30 and 20 of 20), the scan shift
through every chain and the reset from X of the tile, of the block and of the
RTL at ``TAPS`` 2, 3 and 4 all pass. The same holds, with the same item
counts and figures, in the clean ``make signoff`` of commit 9029b52, whose RTL
and testbench are also those of 2d3f424 and whose layouts differ from
bfe8b80's only in the top's threshold voltages and one routing statement.

.. list-table::
   :header-rows: 1

   * - Run
     - TAPS 2
     - TAPS 3
     - TAPS 4
     - Figures at TAPS 4
   * - ``workload``
     - pass
     - pass
     - pass
     - 6000 words in, 6000 out over 6000 cycles, 8.000 symbols a cycle
       (the same at TAPS 2 and 3)
   * - ``first``
     - pass
     - pass
     - pass
     - 28,020 output words and 9,829 bus cycles compared
   * - ``resets``
     - pass
     - pass
     - pass
     - 179,570 output words and 53,491 bus cycles compared, 5,013 reads
       checked
   * - the nine other runs
     - pass
     - pass
     - pass
     -

The twelve runs took 25.4 s and 30.2 s at TAPS 4 in two timings on a machine
with a load average of about 7, of which ``resets`` took 8.5 s and 9.4 s. The
design description allows 40 s. The sign-off bench check
(``signoff run signoff/rxeq.toml --only design,bench``) passed on the same
lines in its own build, with ``bench_symbols_per_cycle`` at 8. It accepts at
most twelve runs, which is why the minimum-length sweeps are part of
``resets`` rather than a run of their own. ``resets`` also passed once with
``+period_ns=0.8``, where the 4 ``hclk`` cycles set the minimum length of
``rst_n``.

Fault runs
~~~~~~~~~~

Each check added for these rules was seen to fail on a fault that the bench
injects with ``+fault=NAME``. Repeat a fault run with the plusargs of the run's
line and the fault, for example
``build/bench_taps/4/obj/bench +test=workload +seed=1 +fault=gap``. The lines
below are from TAPS 4.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Fault
     - What the bench does
     - First failure
   * - ``gap``
     - ``workload`` leaves one word out of the full-rate stream
     - ``mismatch: throughput of 7.9987 symbols a cycle, not 8 (5999 words
       in, 5999 out over 6000 cycles)``
   * - ``early``
     - ``resets`` places the access that must be accepted after ``rst_n`` at
       ``h + 1``, and expects the first access after ``hresetn`` one edge
       early
     - ``mismatch: access after rst_n: error 1, taken at hclk edge 39041 for
       h + 1``. With ``+soft_check=0 +max_errors=100000`` all ten acceptance
       points after ``rst_n`` and all ten after ``hresetn`` fail.
   * - ``late``
     - ``resets`` places every access that must be refused at ``h + 2``
     - ``mismatch: access at h + 2 (hclk edge 38748) after rst_n was
       accepted``. All ten refusals after ``rst_n`` and the ten at the first
       edge after both resets fail.
   * - ``replay``
     - ``resets`` reads ``CAP_RDDATA`` once more behind each fabric reset
       that cuts such a read
     - ``mismatch: register 028 holds 00000001 after a cut read of
       CAP_RDDATA, expected 000003ff or 00000000``, in 7 of the cut reads.

Not covered
~~~~~~~~~~~

Every rule in the table has a run, and none of them failed. This bench runs
in two states, so it does not show X from a reset. That is
the job of ``make reset-x``, ``reset-x-tile`` and ``reset-x-top`` below, and
of sign-off's runs of the bench on the netlists. None of these were run again
for the results above.

Reset from an unknown state
---------------------------

``make reset-x`` runs ``tests/reset/reset_x_tb.sv`` on the RTL in the
simulator at ``TAPS`` 2, 3 and 4, in four states and with no random start, so
every register begins at X. The bench asserts both resets 100 ps in, holds
them for 20 ``clk`` cycles and releases them. It then polls ``STATUS`` until
the compute side is seen running, turns adaptation on, sends 400 words at full
rate, reads a coefficient, and asserts ``rst_n`` alone for 14 cycles in the
middle of more traffic. Each output must be known (neither X nor Z) from the
edge below until the end of the run. ``soft_data`` must also be zero wherever
``soft_valid`` is low, and every OKAY read must return known data.

.. list-table::
   :header-rows: 1

   * - Output
     - Known from
   * - ``soft_valid``, ``soft_data``
     - the third ``clk`` edge after ``rst_n`` falls
   * - ``ahb_readyout``, ``ahb_resp``
     - the third ``hclk`` edge after ``hresetn`` falls
   * - ``scan_out``
     - the start, since the RTL ties it

The compute outputs need three edges because the reset passes the tiles'
reset register and then the slicer's output register, after the synchronizer
has been cleared at once. The fabric outputs need three because the fabric
reset acts two ``hclk`` edges after ``hresetn`` falls and the response
registers take it at the next. Checking one edge earlier fails on both, which
shows that these are the exact edges.

``make LEVEL=rxeq_tile reset-x-tile`` does the same for the routed tile
netlist with the kit's cell models. The tile's inputs are held at the values
that the top drives in reset, with the reference of a cleared filter, and
``rst_n`` falls from X and is held low for 14 cycles. ``soft_valid``,
``soft_data``, ``gat_data``, ``east_valid`` and ``scan_out`` must be known from
the second edge after ``rst_n`` falls at the tile's pin, through 40 idle cycles
after the release. The last flop of every chain is a coefficient row or a
broadcast input register, so ``scan_out`` is known in functional use as well.

Scan shift of the routed tile
-----------------------------

``make LEVEL=rxeq_tile scan-shift`` checks the scan chains that layout
stitched into the tile. It writes the netlist of the final layout, leaving
out the tap cells, and traces each chain from ``scan_in[i]`` through the scan
flops' ``SI`` pins and ``QN`` outputs, and any buffers and inverters between
them, to ``scan_out[i]``. The trace fails if a chain breaks, forks, loops or
ends at the wrong output, or if a flop is on no chain.

The bench ``tests/scan/scan_shift_tb.sv`` then runs the netlist in the
simulator with the kit's cell models, with ``scan_en`` high and every register
starting at X. It shifts a random pattern into all four chains at once. Each
``scan_out`` must stay unknown until exactly the chain's length in shifts and
then repeat the pattern. Every ASAP7 scan flop has only a ``QN`` output, so
each one inverts, and the pattern arrives inverted where the flops and
inverters of a chain add up to an odd number. The kit models only the RVT
cells, so the run uses renamed copies for the LVT cells, made under the build
folder. The current layout gives these chains, each matched for 65 or more
shifts after its length:

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Inverters
     - At ``scan_out``
   * - 0
     - 822
     - 6
     - true
   * - 1
     - 822
     - 74
     - true
   * - 2
     - 821
     - 54
     - inverted
   * - 3
     - 822
     - 24
     - true

Set ``SCAN_CUT=N`` to open the scan input of the middle flop of chain ``N`` in
a copy of the netlist and simulate that copy against the intact chain
lengths. The target must then fail, with the chain's output unknown from its
length on.

Scan shift and reset of the routed top
--------------------------------------

``make LEVEL=rxeq scan-shift`` does the same for the block. It writes the
netlists of the routed top and the routed tile and traces chains 0 to 3 from
the block's ``scan_in`` through each tile instance in turn, along the tile's
own chains, to the block's ``scan_out``, and chains 4 to 7 through the top's
own flops. Only the synchronizer flops may be on no chain. The bench
``tests/scan/top_scan_shift_tb.sv`` runs the top and tile netlists with the
SRAM models and shifts a random pattern through all eight chains, each shift
with one ``clk`` edge and one ``hclk`` edge 2 ns later. The layout at commit
78d9d69 gives chains of 6,576, 6,576, 6,568 and 6,576 flops through the tiles
and 1,619, 1,618, 1,619 and 67 flops in the top. ``SCAN_CUT=N`` breaks chain
``N`` at its middle flop, inside a renamed copy of the tile where that flop is
in a tile, and the target then fails on that chain alone.

``make LEVEL=rxeq reset-x-top`` runs ``tests/reset/top_reset_x_tb.sv`` on the
same netlists from X. Both resets fall with the functional inputs at their
reset values. ``soft_valid`` and ``soft_data`` must be known from the third
``clk`` edge after ``rst_n`` falls, and ``ahb_readyout`` and ``ahb_resp`` from
the third ``hclk`` edge after ``hresetn`` falls. After the release the bench
reads ``STATUS`` and applies a second compute reset. ``RESET_OPEN=PORT``
opens the data input of the flop that drives that output in a copy of the
netlist, and the target must then fail. ``scan_out[7]`` stays unknown after
reset, because its chain ends in an address register of the AHB-Lite slave,
which has no reset. It is not checked.

Hand-off checks
---------------

``make handoff`` and the checks of each level judge the views that the chip's
owner receives. Each was seen to fail on a bad input, as the record named in
the table shows.

.. list-table::
   :header-rows: 1

   * - Check
     - What it compares
     - Bad input that fails it
   * - ``check-liberty``
     - every boundary arc of the functional and shift views against the routed
       layout, within 10 ps at SS, TT and FF
     - ``check-liberty-bad`` and ``check-liberty-shift-bad``, one arc moved by
       25 ps (``runs/handoff_constraints.rst``)
   * - ``check-handoff-sdc``
     - the worst setup and hold slack of every port group, timed in plain
       OpenSTA with the hand-off's netlist, SPEF and stand-alone SDC, against
       the flow's final timing, within 2 ps at SS and FF in both modes
     - ``check-handoff-sdc-bad``, the tile's north-input budget moved by 10 ps
       (``runs/handoff_constraints.rst``)
   * - GDS check in ``make handoff``
     - the tile as placed in the block against its own GDS, layer by layer,
       every library cell against the platform's, and no shape held twice
     - the block's GDS of version 1.0 (``runs/handoff_constraints.rst``)
   * - manifest in ``make handoff``
     - every view present at every corner and mode, and each level's GDS
       equal to the file that sign-off's DRC and LVS read
     - a build folder with other layouts, and a missing shift view
       (``runs/handoff_constraints.rst``)

The AHB-Lite inputs' setup at SS, in both modes, and the resets' setup at SS
miss the comparison's 2 ps (4.8 and 2.4 ps), where the router's timer and
OpenSTA differ on one cell arc. They are listed in ``signoff/pending``.

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 in control
logic, and counts those that no run catches. At the top level every drawn
mutant is caught. At the tile level three survive, and none of them can be
caught at the block's ports, for the reasons below.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no port shows it
   * - Bit 6 of ``pY`` (``u_power.power[13]``) stuck at 0
     - A power term never exceeds 63. The largest de-rotated magnitude is 90,
       from a sample of (-32, -32) against a reference of (45, 45), so
       ``dI**2 + dQ**2 + 64`` is at most 8164, below the 8192 that bit 6
       needs. Bits 6 and 7 of both terms are always zero. The burst in
       ``power`` takes the terms to 62 and 63.
   * - The gather's request pipeline resets to ones
     - The ones drain in the six edges after the tile leaves reset, where the
       tile answers with a zero window, a low valid bit and the errors of a
       zero sum. The engine writes nothing for an invalid word, and these
       answers sit in its gather input register only at edges ``k + 6`` to
       ``k + 11``. A capture is the only way to see that register, and none
       can land that early. An access after a compute reset is accepted at
       ``h + 2`` at the earliest, so its request rises at least 7.5 ns after
       ``k + 4`` and it lands at ``k + 15`` or later (``k + 18`` in
       ``first``).
   * - Row 0 of the coefficient copy is not reset
     - The copy's reset values are never used. Until the first valid word
       reaches the window stage, at ``k + 23 + T`` at the earliest, every
       window value is zero and so is every product, whatever the copy holds.
       By then the engine's first broadcasts have written all four rows with
       their reset values, at edges ``k + 7`` to ``k + 10``.

Repeat the check with an output folder of your own::

    signoff run signoff/rxeq_tile.toml --only mutants --out build/<you>/mut

Review findings
---------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Runs
   * - R1, tile 0's wrap
     - ``slots``, and ``make bench-taps`` at 2, 3 and 4 taps
   * - R2, early taps after gaps and reset
     - ``gaps``, ``slots``, ``first``
   * - R3, first transfer after ``hresetn``
     - ``first``
   * - R4, each reset seen by the other domain
     - ``resets``, ``first``
   * - R5, idle preload reaches the tiles
     - ``preload``, ``slots``
   * - R6, rounding of the update
     - ``adapt``, and every run with adaptation on
   * - R7, scaled power terms
     - ``power``
   * - R8, landing edges and the preload rule
     - ``ahb``, ``preload``
   * - R9 and S1, frame phase step
     - ``frames``
   * - S3, ``hresetn`` just before a request
     - ``resets``
   * - S4, both outcomes of each synchronizer edge
     - ``ahb``
