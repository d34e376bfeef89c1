Elderberry-SCH design review
============================

The plan was reviewed once, before design work, by reviewers who had no part in it. They read
only the requirements and the plan and worked concrete cases, each looking for one kind of
failure across the whole design: ordinary operation, limits, errors and mode changes, and the
budgets. Each finding was checked against the plan and the plan was fixed. Rows 9 to 11 are
cases found later and handled the same way. Every row names the bench run, directed case or
flow run that covers it. The runs on the routed design are tile-route-5 with its ECO,
top-route-4 to top-route-9, and tile-route-7 and tile-route-8 with the top runs of make signoff
(runs/).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - row
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 1
     - Sets back to back, and set N + 1 changes the table. Its table words leave right after set
       N's last record, while tile 7 still has about 450 of set N's pairs to evaluate, so part of
       set N is judged with set N + 1's table. A tile gated off during a change keeps a stale
       copy, since an unchanged table was not resent.
     - high
     - The table and threshold are sent with every set, only after every tile has finished the
       previous set, with every tile clock gate on for those words.
     - ``sch_top`` ``config``, with back-to-back sets that change table and threshold every set
       and a subband re-enabled after a change, checked against the model
   * - 2
     - Mask 0xFF and no records, or an active subband with no records. The tile raises
       ``sel_done``, but no word carries ``sel_last``, so the collector waits for good and
       ``rec_ready`` then stays low.
     - high
     - ``sel_count`` comes with ``sel_done``. The collector skips tiles with a count of 0, pulls
       back to back, and writes one word with the empty and last flags for a set with no
       scheduled user.
     - ``sch_top`` directed cases with an empty set, every subband inactive, and one active
       subband with no records
   * - 3
     - Sets offered back to back are taken every 274 cycles but finish about every 580, so later
       sets wait in the record banks and latency climbs to about 1,700 cycles with ``res_ready``
       high.
     - medium
     - The latency limit holds when every slot marker since the block last held no set came at
       least 900 cycles after the one before, with ``res_ready`` at 1 throughout. ``sustained`` and
       ``partial`` are paced at one set per 900 cycles and measure latency, ``burst`` offers sets
       back to back and measures only the interval.
     - ``sch_top`` ``sustained``, ``burst`` and ``partial``, with the goals on
       ``bench_max_slot_latency`` and ``bench_set_interval``
   * - 4
     - The tile clock gates reset to off, so the tiles see no edge during reset and ``sel_*``
       stay unknown. A tile holding results keeps them through reset, the enables hold scan data
       after shift, and a closed tile's output register keeps its last word, which is ORed into
       later words.
     - medium
     - Reset turns every tile gate on. The minimum reset length covers the synchronizer, the
       distribution registers and the gate. Each tile's return bits are ANDed with the
       collector's registered select at the first stage of the OR tree.
     - ``sch_top`` ``reset`` with a tile holding results, the four-state check after reset, and
       the scan shift script followed by reset and one set
   * - 5
     - The insertion delay budget left out the tile clock gate and the derate. 300 ps of trunk,
       29 to 46 ps of gate and 250 ps in the tile give 579 to 596 ps, and 608 to 626 ps with
       the 5% late derate, over 595 ps.
     - medium
     - Budget before derating of 260 ps trunk, 40 ps gate and 230 ps in the tile, 530 ps in all
       and 557 ps derated.
     - skew and insertion delay script on flat timing at SS with derates (``make
       check-flat-timing``): on tile-route-8 and top-route-9 (make signoff), insertion 553.1 ps
       (limit 595 ps, met) and skew 92.2 ps over both levels (limit 100 ps, met); top-route-8
       gave 86.2 ps, top-route-7 had missed skew by 1.6 ps, top-route-5 by 0.9 ps and
       top-route-4 by 31 ps.
   * - 6
     - User 5 is present in set 1 (bank 0) and absent in set 2 (bank 1). Bank 1's word for it
       is unknown, and a tile that picks words by the subband field in the data may keep set 1's
       user 5 or take another tile's user.
     - medium
     - The subband and user fields of a broadcast record come from the bank address, the payload
       of an absent user is 0, and a tile takes its subband's records in arrival order.
     - ``sch_top`` directed case with a user present in one set and absent in the next, and
       ``signoff`` gatesim from random memory contents
   * - 7
     - The collector learned that a tile was finished only from ``sel_last``, 4 cycles after the
       pull, so collection took 36 cycles a tile instead of 32 and the budget understated the
       latency.
     - low
     - The collector pulls back to back using ``sel_count``. The cycle budget was redone, with
       rounds bounded by half the users.
     - ``slot_latency`` and ``tile_latency`` figures, with the goals on
       ``bench_max_slot_latency`` and ``bench_max_tile_latency``
   * - 8
     - 8 mW of SRAM in the 45 x 133 um hub strip (about 1.5 W/mm2), fed by one point per bump on
       a 50 um grid, gave an estimated 1.3 to 2.4% drop at the top, worst at the record banks
       under the notch, against a 1.5% share.
     - medium (estimate)
     - The split moved to 0.4% in the tile and 1.6% at the top. Each bump is modelled as feed
       points under its 16 um pad. Widening M8 and M9 over the banks alone would not have met
       1.6% (run top-route-5 record), so the M5 straps are 0.216 um and the M8 and M9 straps
       stand at a 5.4 um pitch per rail over the whole macro.
     - ``signoff`` ir at both levels, with the bump model stated in the integration notes: tile
       0.28% (met); top 0.95% on VSS and 0.99% on VDD in run top-route-5 (met; 3.23% and
       2.39% with the first grid in run top-route-4).
   * - 9
     - ``sel_done`` had no clearing rule. With subband 5 switched off in set N + 1 after eight
       users in set N, a level ``sel_done`` would add set N's words to set N + 1, or, if cleared
       by configuration words, would hang the broadcaster.
     - high
     - ``sel_done`` is a one-cycle pulse, latched at the top with ``sel_count``. A tile that is
       inactive in the set's own mask is treated as done with a count of 0.
     - ``sch_top`` ``config`` and ``backpressure``
   * - 10
     - Configuration was not kept per record bank. A set waiting in a bank could be broadcast
       with the next set's threshold.
     - high
     - Table, threshold and mask are kept per bank, and a newly opened bank's copy is loaded
       from the preceding set.
     - ``sch_top`` ``config``
   * - 11
     - Mutation testing leaves five survivors, and no bench port of their level shows any of
       them under inputs that the interface allows.
     - low
     - None, since each mutant changes nothing that the interface fixes, and the design stays
       as it is. With ``pull_end`` stuck at 1 in the select term (top mutant 13,
       rtl/top/collector.sv:254) the collector selects the next tile while the current one is
       still pulled. That tile has not been pulled, so its outputs are 0, and a set's words can
       leave up to four cycles earlier in the same order and with the same contents. The
       specification bounds the slot latency but does not fix the cycle of each word. Without
       the synchronizer term in the tile gate enables (top mutant 18,
       rtl/top/tile_clock_ctl.sv:29) each gate opens one edge later at the start of a reset,
       and every tile still sees an edge with its reset asserted. The inverted test enable of
       tile 1's gate (top mutant 23, rtl/common/clock_gate.sv:9) lets that clock run in every
       functional cycle, which costs power but changes no word or cycle, and matters only in
       shift, where the chains are stitched by the flow. The present bit of a tile's second
       read port stuck at 1 (tile mutant 98 and top mutant 109, rtl/tile/cand_regfile.sv:49)
       makes the tile evaluate pairs with an absent user. The elimination rounds read C and M
       only through the remaining set, which never holds an absent user, so no selection,
       count or word changes.
     - ``signoff`` mutants at both levels (tile 30 of 30 and 19 of 20 control, top 27 of 30
       and 19 of 20 control, all above the bars); the five are listed there as survivors

The review also gave figures that are not faults and are kept for the design. With the rounds
bounded at half the users, a tile is ready about 489 cycles after its last record, the last word
leaves about 1,062 cycles after its marker at 32 users, and sets offered back to back start about
every 770 cycles. If power scales with the number of active subbands, the 35% two-subband limit
leaves idle power about 13% of full load, a little under its own 15% limit.
