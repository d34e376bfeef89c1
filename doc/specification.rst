Elderberry-SCH specification
============================

Elderberry-SCH decides, once per slot, which users of each of eight subbands can be served
together without their beams disturbing each other. The fronthaul L2 interface sends a set of
candidate records and the configuration that applies to them. The top keeps the set in a record
bank, broadcasts it to eight subband tiles, collects one word for every scheduled user into a
result bank and drains those words to the beam-weight block.

The block is one ASAP7 macro at 900 MHz (``clk_core``, 1.111 ns). It holds eight copies of
``sch_tile`` (hardened once) and the top's own logic in ``sch_top`` with four SRAMs. At
``NUM_USERS`` = 32 the routed tile has 16,909 logic cells and the top 9,910 of its own, so the
block has 145,182 logic cells and 172,095 placed cells over both levels (runs tile-route-8 and
top-route-9). The first estimate was about 24k cells per tile, 12k at the top and 204k in all.
Trial synthesis corrected it, and ``NUM_USERS`` is already at its largest legal value. The ports, packet and word formats and the outcome
of every corner case are given in "Elderberry-SCH interface" and are not repeated here. The
Python reference model in model/ implements the algorithm below.

Function and algorithm
----------------------

Conflict rule
~~~~~~~~~~~~~

Every user has a weight W, a first beam B1 with power P1 and a second beam B2 with power P2. For
two users i and j of one subband, user j disturbs user i when

::

   P_j1 x L(B_j1, B_i1) + P_j2 x L(B_j2, B_i1)  >  P_i1 x T

L(a, b) is the leakage table entry for the absolute horizontal and vertical offsets between beams
a and b, and T is the set's threshold. Only the victim's first beam is protected. A 10-bit power
times an 8-bit entry or threshold is an 18-bit product, and the sum of two products is 19 bits.
The comparison is made on these full-width values with no rounding or truncation, and it is
strict, so equality is not a disturbance.

A pair (i, j) conflicts when j disturbs i or i disturbs j. User i beats user j when W_i > W_j, or
when W_i = W_j and i < j. Ties therefore go to the lower user index, and "beats" is a strict
total order on the users of a subband.

Elimination rounds
~~~~~~~~~~~~~~~~~~

Each subband is evaluated on its own. The remaining set R starts as the present users and the
selection S starts empty. Every round computes the winners W, the users of R that beat every user
of R they conflict with, and then

- adds W to S, tagging each winner with the round number (from 1),
- removes W and every user of R that conflicts with a winner from R.

The rounds stop when R is empty. Two users that conflict can never both win, because one of them
beats the other, so S is always free of conflicts.

The number of rounds is at most ceil(``NUM_USERS`` / 2), which is 16 at 32 users. In any round,
the heaviest user h of R beats everyone, so h wins. If h has a neighbour in R, that neighbour is
dropped with it. If not, the heaviest user of R without h meets only lighter neighbours in R and
wins too. A round with two or more users in R therefore removes at least two of them, and only a
last round that starts with a single user removes one. The 5-bit round field of the result word
holds the bound with room to spare.

Architecture
------------

Levels
~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - content
     - size
   * - ``sch_top``
     - one
     - ingress, record banks, broadcaster, broadcast bus, collector, result banks, drain, tile
       clock control, reset synchronizer
     - 9,910 logic cells of its own (first estimate 12k), four SRAMs
   * - ``sch_tile``
     - ``u_tile0`` to ``u_tile7``
     - evaluation of subband k in ``u_tile{k}`` (``tile_id`` tied to k)
     - 16,909 logic cells (first estimate 24k), hardened once, placed eight times

The tile is instantiated with ``NUM_USERS`` as its only parameter. Every tile input and output is
registered inside the tile, so every path across the top runs from register to register.

Top units
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - function
   * - ``u_rec_ingress``
     - ``rec_ingress``
     - takes packets, writes records at {subband, user} of the filling bank, keeps a 256-bit
       presence bitmap and the configuration copy per bank, switches banks on a slot marker
   * - ``u_rec_bank0``, ``u_rec_bank1``
     - ``sram_256x64``
     - record banks, one set each, used in turn
   * - ``u_broadcaster``
     - ``broadcaster``
     - reads a closed bank and sends its configuration and records to the tiles
   * - ``u_collector``
     - ``collector``
     - pulls result words from the tiles in subband order and writes them into the filling result
       bank
   * - ``u_res_bank0``, ``u_res_bank1``
     - ``sram_256x32``
     - result banks, one set each, used in turn
   * - ``u_res_drain``
     - ``res_drain``
     - reads a completed result bank, sets the last flag and drives ``res_*``
   * - ``u_tile_clock_ctl``
     - ``tile_clock_ctl``
     - one clock gate per tile
   * - ``u_reset_sync``
     - ``reset_sync``
     - reset synchronizer with the ``test_mode`` bypass

The fakeram models give unknown read data in a cycle after ``ce_in`` was low. Read data is
therefore used only in the cycle after a read with ``ce_in`` high, and a bank word that was not
written in the current set is never used as data. The presence bitmap tells which words were
written.

Configuration per bank
~~~~~~~~~~~~~~~~~~~~~~

The leakage table, threshold and mask are kept once per record bank, as two copies of
16 x 32 + 8 + 8 = 528 bits. Configuration packets write the filling bank's copy. When a bank
opens for filling, its copy is loaded from the copy of the set before it, so a set starts with the
previous configuration. The broadcaster sends the copy of the bank it reads. A set that waits in
a bank while the next one fills is thus broadcast with its own table, threshold and mask.

Broadcaster
~~~~~~~~~~~

A set is sent as the 16 table segments, the threshold and mask word, and then ``NUM_USERS``
records of each subband that is active in the set's own mask, in subband order and user order.
Records of inactive subbands are not sent. The subband and user fields of a record word come from
the bank address. An absent user (presence bit 0) is sent with the present bit and every payload
bit at 0, because its bank word holds unknown data.

The broadcaster starts a set's configuration words only when every tile has finished the previous
set. A tile has finished when its ``sel_done`` pulse has been seen, when it was inactive in the
previous set's mask, or when there has been no set since reset. Every tile clock gate is on while
those words pass. No tile ever evaluates with a mixed table, and a tile that was idle receives
the full configuration again. The records of subband k are sent only after every word of tile k's
previous selection has been collected.

Broadcast bus
~~~~~~~~~~~~~

The bus is 67 bits wide (valid, kind, data) and has three register stages from the bank to every
tile. Every tile sees the same number of stages.

.. list-table::
   :header-rows: 1

   * - stage
     - place
     - loads
   * - hub register
     - hub strip
     - every word
   * - branch register
     - at the branch of each channel (west part of the main channel, east part of the main
       channel, second channel)
     - configuration words, and record words of the tiles on that branch
   * - input register
     - inside the tile
     - every word that reaches the tile

A branch register that loads only its own tiles' records keeps the idle branches still.

Collector and result return
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sel_done`` is a one-cycle pulse per set. The top latches it with ``sel_count``. A tile whose bit
is 0 in the set's own mask receives the configuration words but no records, never pulses, and is
treated as done with a count of 0.

The collector takes tiles in subband order. For tile k it waits for the latched pulse, then issues
``sel_count`` pulls back to back, and skips the tile when the count is 0. It does not wait for
``sel_last``. The words return over a pipelined OR tree of two register stages.

- The first stage, at each channel branch, ANDs each tile's ``sel_valid``, ``sel_last`` and
  ``sel_data`` with the collector's registered select for that tile and ORs the branch's tiles.
  A tile that is stopped or holds an old word can therefore never reach the tree.
- The second stage, in the hub, ORs the branches. Its output is written into the filling result
  bank.

After tile 7 the collector writes the single empty word if the set had no scheduled user. A set
is collected only into a free result bank. With ``res_ready`` low, both result banks fill, the
collector stops, and the broadcaster holds the next records as described in the interface.

Drain
~~~~~

``res_drain`` reads a result bank only once its set is completely collected, because each SRAM has
one port. It sets bit 31 on the set's last word and drives ``res_*`` through an output register.
While ``res_ready`` stays high, the words of one set leave one per cycle with no bubble. The
gap between sets is free.

Tile clock control
~~~~~~~~~~~~~~~~~~

The gate of tile k is on during reset, while configuration words are in the bus stages or the
tile's input register, from tile k's first record until 2 cycles after its ``sel_done`` is seen,
and while the collector pulls tile k until its last word has returned. Every window has at least
2 cycles of margin on both sides.

Tile units
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``tile_ingress``
     - input register, takes configuration words into the tile's own copy (512 + 8 flops) and the
       records of its subband in arrival order as users 0 to ``NUM_USERS`` - 1
   * - ``cand_regfile``
     - ``NUM_USERS`` x 48 bits of payload and a present bit per user
   * - ``pair_seq``
     - issues one pair per cycle, j outer and i inner, (0,1), (0,2), (1,2), (0,3) and so on
   * - ``pair_eval``
     - five-stage evaluation of one pair per cycle
   * - ``conflict_matrix``
     - matrices C and M, ``NUM_USERS`` x ``NUM_USERS`` each
   * - ``elim_loop``
     - one elimination round per cycle, registers R and S and the round counter
   * - ``sel_out``
     - one result word per pull, lowest user first
   * - ``tile_ctrl``
     - phase control, ``sel_done`` and ``sel_count``

The tile's table copy, the candidate payloads and the matrices are datapath and are not reset.
The table is sent with every set, and the present bits mask everything else.

Records arrive in user order, so ``pair_seq`` starts once record 1 is stored. From then on it
issues a pair every cycle, since record j is stored long before the j pairs of user j - 1 are
done. A pair with an absent user is passed without evaluation.

``pair_eval`` has the following stages.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 1
     - read the operands of users i and j
   * - 2
     - beam offsets and table lookups
   * - 3
     - six 10 x 8 multiplies, registered after the product
   * - 4
     - two 19-bit sums, two compares against the P x T products, weight compare
   * - 5
     - write C and M at (i, j) and (j, i)

The six products are P_j1 x L(B_j1, B_i1), P_j2 x L(B_j2, B_i1) and P_i1 x T for "j disturbs
i", and P_i1 x L(B_i1, B_j1), P_i2 x L(B_i2, B_j1) and P_j1 x T for "i disturbs j". L depends
only on absolute offsets, so L(B_j1, B_i1) and L(B_i1, B_j1) are the same entry and three lookups
are enough.

C holds the conflict bit of every pair in both rows. M_i holds the bits j for which i conflicts
with j and j beats i. Entries of pairs with an absent user are not written and may hold an
earlier set's values, which is harmless because R masks them.

``elim_loop`` computes, for every user, in one cycle

::

   win_i  = R_i and not OR_j (M_ij and R_j)
   drop_j = OR_i (C_ji and win_i)
   R      = R and not win and not drop
   S      = S or win

When R is empty, ``tile_ctrl`` raises ``sel_done`` for one cycle with ``sel_count``. A set whose
users are all absent gives ``sel_done`` with a count of 0. The round is the longest path in the
tile and sets its clock, so the matrices and the R and S registers are placed as one compact
group.

``sel_out`` registers ``sel_pull``, picks the lowest user of S that has not been sent with a
priority encoder, and registers the word, so a pull in cycle t gives its word in cycle t + 2.

Multiplier and power isolation
------------------------------

Every cycle of the pair phase runs six 10 x 8 multiplies, so the multipliers are expected to take
the largest share of the tile's dynamic power. Each is built from plain AND partial products (add
and shift, no Booth recoding), a Wallace tree and a Han-Carlson prefix adder, with a register after
the product. "Performance/Power Tradeoffs in ASIC Multipliers" (sections 4 to 6) finds that
add-and-shift encoding with a Wallace tree and a Han-Carlson adder glitches least among the
structures that come near the best delay, and that linear array multipliers glitch most.

Two measures keep the operands quiet.

- The input registers of ``pair_eval`` load only on a valid pair, so the multipliers see no
  transition in an empty cycle or after the pair phase.
- With j as the outer loop, user j's powers stay still for j cycles and T stays still for the
  whole set. Four of the six products keep one operand still, and P_j1 x T keeps both. "Low
  Complexity and Low Power Bit-Serial Multipliers" (chapter 5) shows that carry activity follows
  the correlation of the operands, so holding one operand lowers it. The operand that holds still
  is always wired to the same multiplier input.

Sizing parameter
----------------

``NUM_USERS`` is the number of candidates per subband, a parameter of both levels, legal from 24
to 32. Every figure in this note is given at 32. The value was chosen after trial synthesis of
the tile as the one that comes nearest the first estimate of 24k cells per tile, and the trials'
cell counts are recorded in runs/. Even at 32 the tile stays below that estimate (16,909 logic
cells routed), so the measured size replaces it. The tile scales roughly with ``NUM_USERS`` squared through the
matrices.

Cycle budget
------------

The worst case has every subband active with all users present, no back-pressure, and the
longest chain of rounds in the last tile. N stands for ``NUM_USERS``.

.. list-table::
   :header-rows: 1

   * - step
     - cycles at 32
     - cycles for N
     - total from the slot marker
   * - marker to first bank read
     - 2
     - 2
     - 2
   * - table and threshold words
     - 17
     - 17
     - 19
   * - records of eight subbands
     - 256
     - 8N
     - 275
   * - bank read and three bus stages to tile 7
     - 4
     - 4
     - 279
   * - pair phase left after tile 7's last record
     - 467
     - N(N - 1)/2 - (N - 3)
     - 746
   * - ``pair_eval`` pipeline
     - 5
     - 5
     - 751
   * - rounds and the empty check
     - 17
     - ceil(N/2) + 1
     - 768
   * - pull to bank write, tile 7's last word
     - 4 + 32
     - 4 + N
     - 804
   * - drain bank read and output register
     - 2
     - 2
     - 806
   * - result words
     - 256
     - 8N
     - 1,062

The pair phase has N(N - 1)/2 = 496 pairs. Starting after record 1 overlaps N - 3 = 29 of them
with the arrival of the later records, which leaves 467. The bank read and drain rows take the
SRAM's read timing from the typical-only fakeram models and are estimates until timing at SS
confirms them.

The three figures that the benches measure follow from the table.

::

   T_tile(N)     = N(N - 1)/2 - (N - 3) + 5 + ceil(N/2) + 1
   T_slot(N)     = 29 + 17N + T_tile(N)
   T_interval(N) = 25 + 8N + T_tile(N)

The back-to-back interval is set by the wait for every tile's ``sel_done``. It counts the table
and threshold (17), the records (8N), the bank read and bus stages (4), the tile latency, and
about 4 cycles for the pulse to be latched at the top and the next set's first bank read.

.. list-table::
   :header-rows: 1

   * - figure
     - N = 24
     - N = 28
     - N = 32
     - limit
   * - tile latency, last record to ``sel_done`` (``tile_latency``)
     - 273
     - 373
     - 489
     - 560
   * - slot latency, marker to last word (``slot_latency``)
     - 710
     - 878
     - 1,062
     - 1,150
   * - back-to-back interval (``set_interval``)
     - about 490
     - about 622
     - about 770
     - 900

A full set without repeated packets is 274 packets (17 configuration, 256 records and the marker),
taken one per cycle, so the record stream is not the limit. Each result bank drains in at most 258
cycles, well inside the interval. Because the interval stays below 900 cycles, sets whose markers
come at least 900 cycles apart from an empty block never wait for the broadcaster, and each has the
single-set latency. After sets that came closer, or after a result stall, a set waits for the one
before it, and the wait shrinks by 900 cycles less T_interval(N) with each set.

Clocking
--------

There is one clock, ``clk_core``, at both levels. The ``func`` mode runs it at 1.111 ns with
``scan_en`` and ``test_mode`` at 0. The ``shift`` mode runs it at 10 ns (100 MHz) with
``scan_en`` at 1. The only asynchronous input is the assertion of ``rst_n``. Setup is timed at SS
(0.63 V, 100 C), hold at SS and FF, with a 5% early and late derate. The SRAM views are typical
only, so the SRAMs' delay arcs get 10% in place of the 5%, and their setup and hold checks 10%.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - setup uncertainty
     - 33 ps
   * - hold uncertainty
     - 8 ps
   * - skew over all registers of both levels
     - at most 100 ps
   * - insertion delay from the ``clk_core`` pin to any register, SS with the late derate
     - at most 595 ps

The insertion delay is budgeted before derating as follows.

.. list-table::
   :header-rows: 1

   * - segment
     - budget
   * - top trunk, ``clk_core`` pin to a tile's clock gate
     - 260 ps
   * - tile clock gate
     - 40 ps
   * - inside the tile, clock pin to register
     - 230 ps
   * - total
     - 530 ps
   * - total with the 5% late derate
     - 557 ps
   * - limit
     - 595 ps

The top's own registers are balanced to the same arrival. Its tree takes the tile's internal
latency from the tile's Liberty view, so the skew limit holds across both levels. Neither
skew nor insertion delay over both levels is judged by the sign-off, so our own script measures
both on flat timing.

The trunk runs east from the west edge along the main channel. Each tile's clock gate sits at
that tile's clock pin, with its enable register right beside it. The gate sees the clock about
230 ps earlier than the registers behind it, so the path from the enable register to the gate
has that much less than a cycle and must stay a short wire.

Clock gating
~~~~~~~~~~~~

The RTL writes every flop with its enable, and the flow infers clock gates from the enables. The
only gates instantiated by hand are the eight tile gates at the top. The test enable of every
gate is ``scan_en``, so the gates are transparent while shifting.

.. list-table::
   :header-rows: 1

   * - group
     - gated by
   * - candidate records
     - user
   * - matrices C and M
     - row
   * - ``pair_eval`` registers
     - stage
   * - each tile
     - its gate at the top

At least 90% of the flops of each level must be behind a clock gate. A tile's flops are counted
against the tile's own gates, not the gate at the top. At the top, the presence bitmap is gated
per subband and bank, and the collector, broadcaster and drain registers by group. The tile gates'
enable registers stay ungated, since a gate in front of them would launch them later on a path
that already has less than a cycle.

Clock tree
~~~~~~~~~~

The tree builder runs at both levels with the clock wires estimated on M5 instead of the
platform's generic clock wire. The router does not hold leaf wires to M5: in run top-route-8
an 84 um leaf wire ran on M2 to M4 and gave its register 64 ps of clock slew at TT, against
55 ps at SS in the estimate. At the top, each tile's gate and its enable
register are placed at the tile's clock pin after global placement. The SRAM clock pins are taken
off the clock net before the tree is built and are then joined to the nearest leaf of the ungated
register tree, so that each SRAM is clocked with the registers around it. The tree builder reads
the tile's insertion delay from its Liberty view and delays the top's register tree to match.

Scan chains are stitched after global placement. The flops are cut into one vertical stripe per
chain, and within a stripe the flops behind one clock gate follow each other. A link between two
gates' branches must cover their skew with only a flop's clock-to-output delay, and such links
took most of the hold buffers when the chains followed location alone.

Reset
-----

``rst_n`` asserts the internal reset at once through the asynchronous clear of the two-flop
synchronizer, and release is synchronous. One distribution register per tile, reset to asserted,
drives the tile's ``rst_n``, and the tile registers it once more at its input. Everything after
the synchronizer is reset synchronously, and only control flops are reset. ``rec_ready`` and
``res_valid`` are ANDed with the synchronizer's output, so they fall in the cycle in which
``rst_n`` falls. The release sequence is given in the interface.

The minimum reset length counts one cycle for every register between the pin and the last
control flop of a tile. They are counted in series, including the synchronizer stages and the
gate enable register that act in the same cycle as others, so the figure does not depend on
which of them overlap.

.. list-table::
   :header-rows: 1

   * - register on the reset path
     - cycles
   * - synchronizer stages
     - 2
   * - distribution register
     - 1
   * - tile clock gate enable register (reset turns the gate on)
     - 1
   * - tile input register
     - 1
   * - tile pipeline and control registers
     - 1
   * - sum
     - 6
   * - margin
     - 2
   * - minimum reset length, clock running
     - 8

Reset puts each unit in the following state.

.. list-table::
   :header-rows: 1

   * - unit
     - state after reset
   * - ``rec_ingress``
     - both record banks empty and open for filling, presence bitmaps clear, both configuration
       copies at table 0, T 0 and mask 0xFF
   * - ``broadcaster``, bus stages
     - idle, no valid word
   * - ``collector``
     - idle, no latched ``sel_done``, both result banks empty
   * - ``res_drain``
     - idle, ``res_valid`` low and ``res_data`` 0
   * - ``tile_clock_ctl``
     - every tile gate on
   * - tile control (``tile_ctrl``, ``pair_seq``, ``elim_loop``, ``sel_out``, valid bits)
     - idle, no present user, ``sel_*`` outputs low and ``sel_data`` 0

The SRAM contents are not cleared, since the presence bitmap keeps unwritten words from being
read. With ``test_mode`` at 1 a multiplexer in ``reset_sync`` makes the internal reset follow
``rst_n`` directly, so the scan chains can be reset from the pin.

Floorplan
---------

The macro is an L around the fronthaul SerDes, which takes the upper-right 40% of the width by
35% of the height. The tiles are landscape blocks of a x b with a = 1.5 b. Tile rows and columns
are separated by channels of width c (at most 12 um), and the top's logic and SRAMs sit in a hub
strip of width h.

- From the west, the columns are A and B (tiles), the hub strip and C (tiles).
- From the south, rows 1 and 2 run the full width and form the horizontal arm. Row 3 holds tiles
  in columns A and B only and forms the vertical arm.
- The main bus channel runs between rows 1 and 2 and serves six tiles. The second channel runs
  between rows 2 and 3 and serves the two row 3 tiles.

::

                                 notch (SerDes)
   204 +--------+  +--------+    . . . . . . . . . . . .
       | tile 6 |  | tile 7 |    .                     .
   144 +--------+  +--------+    .                     .
       ==== second channel === +-. . . rec_* . . . . . .   133
   132 +--------+  +--------+  |           |  +--------+
       | tile 2 |  | tile 3 |  |    hub    |  | tile 5 |
    72 +--------+  +--------+  |   strip   |  +--------+
       ===== main channel =====|           |============
    60 +--------+  +--------+  |           |  +--------+
       | tile 0 |  | tile 1 |  |           |  | tile 4 |
     0 +--------+  +--------+  +-- res_* --+  +--------+
       0       90 102     192 204         249 261    351

The sketch is not to scale. Figures are in um at the first cut below.

Sizes
~~~~~

The tile's area is its synthesized cell area over the 58% starting utilization, and the die
follows from it.

::

   b = sqrt(cell area / 0.58 / 1.5)        a = 1.5 b
   W = 3a + h + 3c                          H = 3b + 2c
   notch = 0.40 W x 0.35 H

.. list-table::
   :header-rows: 1

   * - item
     - first cut
   * - tile, a x b
     - 90 x 60 um (5,400 um2, so 3,132 um2 of cells at 58%)
   * - channel c
     - 12 um
   * - hub strip h
     - 45 um
   * - die, W x H
     - 351 x 204 um
   * - notch
     - 140 x 71 um
   * - L area
     - 61,664 um2
   * - tiles in the L
     - 43,200 um2, 70%

These numbers move with the tile's area after trial synthesis. Two conditions keep the tiles out
of the notch when they do.

- Tile 5 stays below the notch while 0.35 H is at most b + c, that is b at most 6c (72 um with
  12 um channels). The first cut leaves 0.6 um. A larger tile needs wider channels.
- Tile 7 stays west of the notch while 0.6 W is at least 2a + c, that is a at most 3h + 4c
  (183 um).

Placement
~~~~~~~~~

Coordinates are the lower-left corner of each tile's outline from the die's lower-left corner.
Tile pins are on the tile's north edge, so the mirrored rows face their channel.

.. list-table::
   :header-rows: 1

   * - instance
     - column, row
     - orientation
     - x
     - y
     - first cut (um)
   * - ``u_tile0``
     - A, 1
     - R0
     - 0
     - 0
     - 0, 0
   * - ``u_tile1``
     - B, 1
     - R0
     - a + c
     - 0
     - 102, 0
   * - ``u_tile2``
     - A, 2
     - MX
     - 0
     - b + c
     - 0, 72
   * - ``u_tile3``
     - B, 2
     - MX
     - a + c
     - b + c
     - 102, 72
   * - ``u_tile4``
     - C, 1
     - R0
     - 2a + h + 3c
     - 0
     - 261, 0
   * - ``u_tile5``
     - C, 2
     - MX
     - 2a + h + 3c
     - b + c
     - 261, 72
   * - ``u_tile6``
     - A, 3
     - MX
     - 0
     - 2b + 2c
     - 0, 144
   * - ``u_tile7``
     - B, 3
     - MX
     - a + c
     - 2b + 2c
     - 102, 144

The hub strip spans x = 2a + 2c to 2a + 2c + h (204 to 249 um) and runs from the south edge up to
the notch's horizontal inner edge (133 um). The record banks and ``rec_ingress`` sit at its top,
the result banks and ``res_drain`` at its bottom, and the broadcaster and collector between them.
The SRAMs have all their pins on their west edge (M4). The two banks of each pair face each other
across the strip, the western one mirrored (MY).

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - place
   * - ``u_rec_bank0``, ``u_rec_bank1`` (fakeram_256x64)
     - 16.72 x 42
     - top of the hub strip, 33.4 um of its 45 um width
   * - ``u_res_bank0``, ``u_res_bank1`` (fakeram7_256x32)
     - 8.36 x 42
     - bottom of the hub strip, 16.7 um of its width

.. list-table::
   :header-rows: 1

   * - pins
     - edge
   * - ``rec_data``, ``rec_valid``, ``rec_ready``
     - the notch's horizontal inner edge, above the hub strip
   * - ``res_data``, ``res_valid``, ``res_ready``
     - south edge, below the hub strip
   * - ``clk_core``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - west edge

The tile's clock pin is at the middle of its north edge, over the centre of its tree.

Tiles route on M1 to M6 with their supply pins on M6. The top routes signals up to M7, also over
the tiles, and uses M8 and M9 for power only.

Power grid and IR drop
----------------------

The static drop on each rail (VDD and VSS) is at most 2% of the supply. A cell in a tile sees the
drop of the tile's grid on top of the top's drop at the tile's M6 pins, so the two levels share
the budget.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - at 0.7 V (TT)
   * - ``sch_tile``
     - 0.4%
     - 2.8 mV
   * - ``sch_top``
     - 1.6%
     - 11.2 mV
   * - total
     - 2.0%
     - 14 mV

The chip feeds each rail through bumps on a 50 um grid. Each bump is modelled as feed points on
the M9 straps under its 16 um pad, rather than as a single point, which would overstate the
spreading resistance.

The SRAM power figures below are estimates, because the fakeram models are typical only.

.. list-table::
   :header-rows: 1

   * - macro
     - budget (estimate)
     - count
   * - fakeram_256x64
     - 2.5 mW
     - 2
   * - fakeram7_256x32
     - 1.5 mW
     - 2
   * - total
     - 8 mW
     - 4

The 8 mW of SRAM in the 45 x 133 um hub strip alone give about 1.3 W/mm2, and about 1.5 W/mm2 with
the hub logic (estimate). This makes the strip the densest region, and the grid is sized for it
over the whole macro.

.. list-table::
   :header-rows: 1

   * - layer
     - straps (each rail)
     - joined to
   * - M1, M2
     - 18 nm rails on every row
     - M5 by via stacks
   * - M5 (vertical)
     - 0.216 um at a 5.4 um pitch
     - M8 by stacks of two columns of cuts
   * - M8 (horizontal)
     - 1.6 um at a 5.4 um pitch
     - M9
   * - M9 (vertical)
     - 1.6 um at a 5.4 um pitch, the supply pins
     - the bumps

A 16 um bump pad then lies over two or three M9 straps of its rail. The tiles' M6 pins are
joined to the M9 straps by via stacks.

Vt plan
-------

.. list-table::
   :header-rows: 1

   * - flavour
     - use
     - limit
   * - LVT
     - main flavour, every cell to start with
     -
   * - SLVT
     - paths that LVT cannot close
     - at most 25% of the cells of each level
   * - RVT
     - cells on paths with slack to spare, for leakage
     -

Power targets
-------------

Full load is the sustained run, with one set every 900 cycles, every subband active and 32 users
in each. Ratios are of standard-cell power, which leaves out the SRAMs' estimated power.

.. list-table::
   :header-rows: 1

   * - case
     - top bench run
     - standard-cell power
   * - full load
     - ``sustained``
     - reference
   * - idle, clock running, no packets
     - ``idle``
     - at most 15% of full load
   * - two of eight subbands active
     - ``partial``
     - at most 35% of full load

If power scales with the number of active subbands, P_partial = P_idle + 2/8 (P_full - P_idle),
and the 35% limit then holds only with idle at or below 13.3% of full load. We therefore design
idle to 13%, below its own 15% limit.

Verification plan
-----------------

The reference model in model/ implements the algorithm and the set and configuration rules of
the interface. It gives the expected words of the cases in tests/cases/. The benches are
self-checking and follow this note and the interface, not the RTL. The bench runs of each level
take at most 40 seconds together.

.. list-table::
   :header-rows: 1

   * - ``sch_top`` run
     - content
     - figure
   * - ``sustained``
     - one set every 900 cycles, all subbands active, 32 users each, the power workload
     - ``slot_latency``
   * - ``burst``
     - sets offered back to back
     - ``set_interval``, mean cycles between accepted markers
   * - ``idle``
     - clock running, no packets
     -
   * - ``partial``
     - two active subbands, one set every 900 cycles
     - ``slot_latency``
   * - ``backpressure``
     - ``res_ready`` held low and toggled, a subband switched off after a set with results
     -
   * - ``config``
     - back-to-back sets that change table, threshold and mask every set, a subband re-enabled
       after a change, a set waiting in a bank while the next one changes its configuration
     -
   * - ``reset``
     - reset in every phase, including with a tile holding results
     -
   * - directed cases
     - all users conflicting, none conflicting, the chain that needs the most rounds, ties,
       absent and repeated records, a user present in one set and absent in the next, empty sets
     -

Runs with back-pressure and ``burst`` print no ``slot_latency``. The tile bench drives the tile's
ports as the top does, and each of its runs prints ``tile_latency``, the largest over the run's
sets. Both benches stay within twelve runs.

Our own scripts in scripts/ cover what the sign-off does not judge. Each is shown to fail on a bad
input kept in tests/cases/.

.. list-table::
   :header-rows: 1

   * - check
     - passes when
   * - scan shift
     - a pattern shifts through every chain of the netlist, and reset and one set follow
   * - four-state check after reset
     - in an Icarus run no control output is unknown after reset
   * - flat timing
     - both levels timed flat from each level's final netlist and parasitics, with no negative
       slack
   * - clock gating share
     - at least 90% of each level's flops are behind a gate
   * - power ratios
     - idle and partial within their share of full load
   * - SLVT share
     - at most 25% SLVT cells at each level
   * - skew and insertion delay
     - at most 100 ps skew and 595 ps insertion delay, SS with the late derate, flat
   * - floorplan
     - outline, notch, tile places and orientations, macro places and pin edges as above

Sign-off is the installed ``signoff`` command, run whole on the tile first and then on the top.

::

   signoff run signoff/sch_tile.toml
   signoff run signoff/sch_top.toml

Its goals take the bench figures. At the tile ``bench_max_tile_latency`` must be at most 560. At
the top ``bench_max_slot_latency`` must be at most 1,150 and ``bench_set_interval`` at most 900.
The IR drop, power and clock figures come with the routed design, and the IR and power figures
carry the SRAM estimates.
