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
     - picoseconds between reset assertions in ``resets``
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
       output, 8.0 at full rate.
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
       ``h + 2``. After ``hresetn``, a write, a read and a ``STATUS`` read
       from the first edge with ``hresetn`` high. After both, ``STATUS`` and a
       refused access at that edge.
   * - ``resets``
     - Each reset alone and both together in traffic at their minimum lengths
       from a random start state. ``rst_n``, ``hresetn`` and both asserted at
       steps of 290 ps from two cycles before a write to twelve cycles after
       it, and ``hresetn`` at steps of 50 ps around the edge at which the
       request rises. After each, every setting is read back. A cut write must
       have landed whole or not at all, and no other setting may change.
       Writes driven onto the bus while ``hresetn`` is low must be ignored.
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
