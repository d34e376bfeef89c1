Elderberry-SCH interface
========================

Elderberry-SCH picks, once per slot, the users of each of eight subbands that can be served together.
This note gives what is seen at the ports of the two levels, ``sch_top`` and ``sch_tile``, and the
outcome wherever two requests meet on one address or resource. It is written to verify from. The
algorithm and its reference model are in doc/specification.rst and model/.

There is one clock, ``clk_core`` (1.111 ns in ``func``, 10 ns in ``shift``). ``clk_core`` may stop
between cycles. The block then holds its state and outputs, and an assertion of ``rst_n`` still
acts at once. Every port is
synchronous to its rising edge, apart from ``rst_n`` at the top, whose assertion is asynchronous.
A transfer on a valid/ready pair happens in a cycle in which both are high at the rising edge.
``rec_valid`` may fall and ``rec_data`` may change before a packet is taken. Only transfers count.

``NUM_USERS`` is the number of candidates per subband (parameter of both levels, 24 to 32). The
figures below are given for ``NUM_USERS`` = 32 and scale as stated.

Top level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk_core``
     - in
     - 1
     - core clock, west edge
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asserted asynchronously, released synchronously inside
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     - test mode, 0 in ``func``. At 1 the internal reset follows ``rst_n`` directly and every
       clock gate is transparent while ``scan_en`` is 1
   * - ``scan_in[7:0]``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - 8
     - scan chain outputs, 0 in the RTL (chains are stitched in the flow)
   * - ``rec_data[63:0]``
     - in
     - 64
     - record stream packet
   * - ``rec_valid``
     - in
     - 1
     - record stream valid
   * - ``rec_ready``
     - out
     - 1
     - record stream ready
   * - ``res_data[31:0]``
     - out
     - 32
     - result word
   * - ``res_valid``
     - out
     - 1
     - result stream valid
   * - ``res_ready``
     - in
     - 1
     - result stream ready from the beam-weight block

Scan chain c (0 to 3) runs through chain c of tiles 0 to 3, and chain 4 + c through chain c of
tiles 4 to 7. The top's own flops are added to these chains in the flow.

Record stream packets
---------------------

Bits 63:61 of ``rec_data`` give the packet type. Fields marked reserved are ignored.

.. list-table::
   :header-rows: 1

   * - type
     - packet
     - fields
   * - 0
     - none
     - dropped
   * - 1
     - user record
     - subband 60:58, user 57:53, weight 52:37, beam 1 36:31, power 1 30:21, beam 2 20:15,
       power 2 14:5, reserved 4:0
   * - 2
     - leakage table segment
     - segment s 60:57, reserved 56:32, entries 31:0
   * - 3
     - threshold and mask
     - reserved 60:16, active-subband mask 15:8, threshold T 7:0
   * - 4
     - slot marker
     - reserved 60:0
   * - 5, 6, 7
     - none
     - dropped

A beam index is six bits, row v in bits 5:4 (0 to 3) and column h in bits 3:0 (0 to 15) of the
16x4 grid. Powers are 10-bit linear values and weights 16-bit unsigned values.

The leakage table has 64 8-bit entries. Entry ``4 x |dh| + |dv|`` holds the overlap for a
horizontal offset ``|dh|`` and a vertical offset ``|dv|`` between two beams. Segment s carries
entries ``4s`` to ``4s + 3``, entry ``4s + k`` in bits ``8k + 7`` to ``8k``, so one segment holds
the four vertical offsets of one horizontal offset. Bit k of the mask is 1 when subband k is
active.

Sets and configuration
----------------------

A set is everything received between two accepted slot markers: user records and configuration
packets. The slot marker closes the set. Within a set the order of packets is free.

* A user record is kept at address {subband, user} of the set. A record received twice in one set
  keeps the later one. A record whose user field is ``NUM_USERS`` or more is dropped.
* A user with no record in a set is absent and is never scheduled.
* Configuration (table segments, threshold and mask) applies to the set that the next slot marker
  closes, wherever in the set it arrives. A segment or a threshold and mask packet received twice
  keeps the later one.
* A set starts with the configuration of the set before it. After reset the table is all zeros,
  T is 0 and the mask is 0xFF.
* Records of a subband whose bit in the set's own mask is 0 are dropped, whatever their order
  against the mask packet.
* Each set keeps its own configuration until it has been broadcast. A set that waits in a record
  bank is evaluated with its own table, threshold and mask, never with those of a later set.

Record banks
~~~~~~~~~~~~

Two record banks hold sets. One is filling and the other may hold a closed set that waits for or
is in its broadcast. A slot marker closes the filling bank. The other bank becomes the filling one
as soon as it is free, and starts with the closed set's configuration and no records. While no bank
is free ``rec_ready`` is low, so a third set waits at the port. A closed bank is free again once
its last record, or for a set with no active subband its threshold and mask word, has been read
for broadcast.

``rec_ready`` is low while the internal reset is active (from the cycle in which ``rst_n`` falls
until the reset release described below) and while both banks are closed. Otherwise it is high, so
packets of an open set are accepted one per cycle. Packets of types 0, 5, 6 and 7 are accepted and
dropped.

Result stream
-------------

Each set gives one result word for every scheduled user, in subband order and then user order.
A set with no scheduled user gives exactly one word, with the empty flag and the last flag set.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - last word of the set
   * - 30
     - empty set (every other field 0)
   * - 29:27
     - subband
   * - 26:22
     - user
   * - 21:16
     - beam 1
   * - 15:10
     - beam 2
   * - 9:5
     - round that scheduled the user, from 1
   * - 4:0
     - 0

``res_valid`` stays high with ``res_data`` stable until the word is taken. While ``res_valid`` is
low, ``res_data`` is 0. Sets leave in the order
of their slot markers. A set's words start only once every tile's words of that set have been
collected into a result bank. Two result banks hold sets, so with ``res_ready`` low the block keeps
evaluating until a third set finds no free result bank, and then stops taking results from the
tiles, which stops the broadcast of the next records of that subband, which fills the record banks
and drops ``rec_ready``. How many sets are taken before ``rec_ready`` falls depends on their
word counts and is free. No word is lost or repeated under back-pressure.

Latency and throughput
----------------------

Slot latency is counted from the cycle in which a slot marker is accepted to the cycle in which
the last word of its set is accepted, with ``res_ready`` held at 1. When every marker since the block last held no set came at least
900 cycles after the one before, with ``res_ready`` at 1 throughout, slot latency is at most
1,150 cycles (planned 1,062 at 32 users). Sets offered back to back are
accepted at a mean interval of at most 900 cycles (planned about 770).

Reset
-----

``rst_n`` low sets the internal reset at once, through the asynchronous clear of the reset
synchronizer. Release takes two synchronizer stages and one distribution register, so the top's
logic leaves reset in the third rising edge after ``rst_n`` rises and each tile in the fourth.

The minimum reset length is 8 cycles of ``clk_core`` with the clock running. That covers the two
synchronizer stages, the distribution register, each tile's input register and a tile's own
pipeline registers, and the tile clock gates, which reset turns on so that the tiles' synchronous
reset takes effect. During reset every tile clock runs.

Reset returns the block to its state after power-up: both record banks empty and open for filling,
configuration at its reset values, both result banks empty, every tile idle. A set that was being
received, broadcast, evaluated, collected or drained is lost, and no word of it leaves afterwards.
``res_valid`` and ``rec_ready`` fall in the cycle in which ``rst_n`` falls. ``rec_ready`` rises in
the cycle after the fourth rising edge after ``rst_n`` rises (the second with ``test_mode`` at 1),
and a packet offered in that cycle is accepted.
The contents of the SRAMs are not cleared. A bank word that was never written in the current set
is never read as data.

With ``test_mode`` at 1 the internal reset follows ``rst_n`` without the synchronizer, so the scan
chains can be reset directly.

Tile ports
----------

``sch_tile`` evaluates one subband. Every input and every output is registered inside the tile, so
a path across the top runs from register to register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk_core``
     - in
     - 1
     - tile clock, gated at the top
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, registered in the tile
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of the tile's clock gates
   * - ``scan_in[3:0]``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - 4
     - scan chain outputs, 0 in the RTL
   * - ``tile_id[2:0]``
     - in
     - 3
     - subband served by the tile, tied at the top
   * - ``bc_valid``
     - in
     - 1
     - broadcast word valid
   * - ``bc_kind[1:0]``
     - in
     - 2
     - broadcast word kind
   * - ``bc_data[63:0]``
     - in
     - 64
     - broadcast word
   * - ``sel_done``
     - out
     - 1
     - one-cycle pulse, the selection of the set is ready
   * - ``sel_count[5:0]``
     - out
     - 6
     - number of scheduled users, valid in the cycle of ``sel_done`` and held until the next set
       starts
   * - ``sel_pull``
     - in
     - 1
     - request for one result word
   * - ``sel_valid``
     - out
     - 1
     - result word valid, one cycle per word
   * - ``sel_last``
     - out
     - 1
     - last result word of the tile's set, with ``sel_valid``
   * - ``sel_data[31:0]``
     - out
     - 32
     - result word, in the format of the result stream with bits 31 and 30 at 0

The tile takes no back-pressure on its bus input. Its latency counts from the rising edge at which
a word is presented on its ports.

Broadcast words
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``bc_kind``
     - word
     - ``bc_data`` fields
   * - 0
     - table segment
     - segment s 35:32, entries 31:0 as in the record stream
   * - 1
     - threshold and mask
     - mask 15:8, threshold 7:0, other bits 0
   * - 2
     - record
     - subband 60:58, user 57:53, weight 52:37, beam 1 36:31, power 1 30:21, beam 2 20:15,
       power 2 14:5, present 0, other bits 0
   * - 3
     - none
     - ignored

A tile takes table segments and the threshold into its own copy of the configuration. It takes
records whose subband field equals ``tile_id``, in arrival order, as users 0 to ``NUM_USERS - 1``.
A record with the present bit at 0 is an absent user, and its other fields are 0. The mask is not
used by the tile.

The top sends a set to the tiles as 16 table segments (s = 0 to 15), one threshold and mask word,
and then exactly ``NUM_USERS`` records for each active subband in subband order. Records of one
subband are sent in user order, normally one per cycle, and gaps between them are allowed.

The tile's rules, which the top keeps and the tile bench follows:

* Configuration words reach a tile only when it is idle or holds a finished selection. They do not
  change a finished selection or the words that it gives.
* The records of a new set reach a tile only after every word of its previous selection has been
  pulled. The first record (user 0) starts the new set and drops the previous selection.
* ``sel_pull`` is high only while the tile holds a finished selection, for at most ``sel_count``
  cycles per set. A pull with no word left gives no ``sel_valid``.

Tile evaluation
~~~~~~~~~~~~~~~

Once record j has arrived, the tile evaluates pairs (i, j) for every i below j, one pair per cycle,
in the order (0,1), (0,2), (1,2), (0,3) and so on. A pair with an absent user is passed without
evaluation. After the last pair it runs the elimination rounds, one per cycle, and then raises
``sel_done`` for one cycle with ``sel_count``. A set whose records are all absent raises
``sel_done`` with ``sel_count`` 0.

Tile latency is counted from the cycle in which the last record of the set is presented on the
tile's ports to the cycle in which ``sel_done`` is high. At 32 users it is at most 560 cycles
(planned 489) when records arrive back to back.

Result words from a tile
~~~~~~~~~~~~~~~~~~~~~~~~

Each cycle with ``sel_pull`` high takes the next scheduled user, lowest user first. Its word
appears on ``sel_data`` with ``sel_valid`` high exactly two cycles later (pull in cycle t, word in
cycle t + 2). ``sel_last`` is high with the last word. Pulls may be back to back. Between words
``sel_valid`` and ``sel_last`` are low and ``sel_data`` is 0.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - record for {subband, user} repeated in one set
     - the later one is kept
   * - table segment or threshold and mask repeated in one set
     - the later one is kept
   * - configuration arriving in the middle of a set
     - it applies to that whole set, records before it included
   * - configuration arriving while tiles evaluate an earlier set
     - stored with the filling set; the earlier set is evaluated with its own configuration
   * - slot marker while the other bank is not free
     - the marker is accepted, ``rec_ready`` then stays low until a bank is free
   * - packet offered while both banks are closed
     - not accepted (``rec_ready`` low); it waits at the port
   * - unknown packet type (0, 5, 6, 7)
     - accepted and dropped
   * - record of an inactive subband
     - dropped, whatever its order against the mask packet
   * - record with user field ``NUM_USERS`` or more
     - dropped
   * - active subband with no record
     - evaluated as all absent, adds no word
   * - set with no scheduled user (empty set, every subband inactive)
     - one word with the empty and last flags
   * - ``res_ready`` low
     - ``res_data`` holds; evaluation goes on until no result bank is free, then the block stalls
       as described under Result stream
   * - ``rst_n`` falls in mid-transfer
     - the transfer is dropped, ``rec_ready`` and ``res_valid`` fall in that cycle, and no word
       of a set from before the reset leaves afterwards
   * - subband switched off after a set in which it had results
     - its tile gets configuration words only, adds no word to the new set, and its old results
       are never sent again
