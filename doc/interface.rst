Interface
=========

This chapter gives what is seen at the ports and registers of ``opb_top`` and of its partition ``opb_part``. It is the
reference for verification. Times are in core clock cycles unless stated otherwise. A transfer on a valid/ready link
takes place at a rising clock edge where both valid and ready are high; a write-back transfer takes place where
``simd<k>_wb_valid`` and ``simd<k>_wb_grant`` are both high. A source may lower ``wop_valid``, ``simd<k>_rd_valid`` or
``mc<k>_res_valid``, or change its data, before the transfer takes place.

Parameters and data formats
---------------------------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``LANE_WINDOW`` (W)
     - 2, 4 or 8
     - sources per output lane in one permute stage
   * - S
     - 4, 2, 2
     - permute stages for W = 2, 4, 8
   * - half row
     - 512 bits
     - 16 lanes of 32 bits; lane l is bits ``[32*l+31:32*l]``
   * - tile
     - 64 half rows
     - 32 register rows, one bank
   * - feed word
     - 256 bits
     - 8 lanes of one bank row (16 BF16 values), lane j in bits ``[32*j+31:32*j]``
   * - result word
     - 256 bits
     - 8 FP32 lanes, lane j in bits ``[32*j+31:32*j]``
   * - pattern
     - 128 bits
     - a 4-bit field for each of the 32 lanes of a register row

A register row of 32 lanes arrives as two half rows: lanes 0 to 15 first (``half`` = 0), then lanes 16 to 31
(``half`` = 1). A tile is 64 half rows, numbered 0 to 63 in arrival order, so half row h holds lanes 16*(h mod 2) to
16*(h mod 2) + 15 of register row h/2.

Permute
~~~~~~~

Half row h of a tile is permuted with the pattern field set ``F = pattern[64*(h mod 2)+63 : 64*(h mod 2)]``. The field of
output lane l is ``f(l) = F[4*l+3 : 4*l]``. Stage s (s = 0 to S-1) computes ``out[l] = in[l XOR (W**s * d_s(l))]``, where the
digit ``d_s(l)`` is taken from ``f(l)`` as follows.

.. list-table::
   :header-rows: 1

   * - W
     - stage 0 digit
     - stage 1 digit
     - stage 2 digit
     - stage 3 digit
   * - 2
     - ``f[0]``
     - ``f[1]``
     - ``f[2]``
     - ``f[3]``
   * - 4
     - ``f[1:0]``
     - ``f[3:2]``
     -
     -
   * - 8
     - ``f[2:0]``
     - ``f[3]``
     -
     -

Stage 0 is applied first. The field is looked up by the output lane of each stage. Each output lane selects its source, so a
pattern need not be a permutation, and one input lane can reach several output lanes. The result of the last stage is
written to bank row h: lanes 0 to 7 into the low macro, lanes 8 to 15 into the high macro.

Feed order
~~~~~~~~~~

A tile is fed as 128 feed words. Feed word i (i = 0 to 127) is bank row i/2, low macro for even i and high macro for odd
i, so word 2r holds permuted lanes 0 to 7 of half row r and word 2r+1 holds lanes 8 to 15. ``mc_feed_first`` is high with
word 0 and ``mc_feed_last`` with word 127.

Lane deal
~~~~~~~~~

The matrix core returns 128 result words per tile, in the order of the tiles it was fed. Result words 2e and 2e+1 form
write-back entry e (e = 0 to 63). Lane l of the written half row is lane l/2 of word 2e for even l and lane (l-1)/2 of
word 2e+1 for odd l. Entry e of tile t of an op is written to register file address ``(wb_base + 64*t + e) mod 1024``.

Partition ports
---------------

``opb_part`` serves one SIMD. Every signal port is synchronous to ``clk``. ``rst_n`` is a synchronous, active-low reset
that the top delivers through its spine.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - north
     - clock: ``clk_core`` in func and mbist, the partition's shift phase in shift and capture
   * - ``rst_n``
     - in
     - 1
     - north
     - synchronous reset, active low
   * - ``simd_rd_valid``
     - in
     - 1
     - west
     - a half row is offered
   * - ``simd_rd_ready``
     - out
     - 1
     - west
     - the partition accepts a half row
   * - ``simd_rd_data``
     - in
     - 512
     - west
     - half row, lane l in bits ``[32*l+31:32*l]``
   * - ``simd_rd_half``
     - in
     - 1
     - west
     - 0 for lanes 0 to 15, 1 for lanes 16 to 31
   * - ``simd_rd_last``
     - in
     - 1
     - west
     - high with the 64th half row of a tile
   * - ``simd_wb_valid``
     - out
     - 1
     - west
     - a write-back half row is offered
   * - ``simd_wb_grant``
     - in
     - 1
     - west
     - the register file takes the half row in this cycle
   * - ``simd_wb_data``
     - out
     - 512
     - west
     - write-back half row in register lane order
   * - ``simd_wb_addr``
     - out
     - 10
     - west
     - register file half-row address
   * - ``mc_feed_valid``
     - out
     - 1
     - east
     - a feed word is offered
   * - ``mc_feed_ready``
     - in
     - 1
     - east
     - the matrix core takes the feed word
   * - ``mc_feed_data``
     - out
     - 256
     - east
     - feed word
   * - ``mc_feed_first``
     - out
     - 1
     - east
     - first word of a tile
   * - ``mc_feed_last``
     - out
     - 1
     - east
     - last word of a tile
   * - ``mc_op_code``
     - out
     - 8
     - east
     - matrix operation of the tile being fed, held for all its words
   * - ``mc_res_valid``
     - in
     - 1
     - east
     - a result word is offered
   * - ``mc_res_ready``
     - out
     - 1
     - east
     - the partition accepts a result word
   * - ``mc_res_data``
     - in
     - 256
     - east
     - result word
   * - ``mc_res_last``
     - in
     - 1
     - east
     - high with the 128th result word of a tile
   * - ``seq_run``
     - in
     - 1
     - north
     - run flag from the top: while low, the handshake inputs are ignored and the handshake outputs are low
   * - ``seq_op_valid``
     - in
     - 1
     - north
     - an op descriptor for this partition, one cycle
   * - ``seq_op_code``
     - in
     - 8
     - north
     - matrix operation
   * - ``seq_op_tiles``
     - in
     - 4
     - north
     - tile count minus one
   * - ``seq_op_wb_base``
     - in
     - 10
     - north
     - write-back base address
   * - ``seq_op_pattern``
     - in
     - 128
     - north
     - swizzle pattern
   * - ``seq_taken``
     - out
     - 1
     - north
     - one-cycle pulse: the descriptor slot is free again
   * - ``seq_done``
     - out
     - 1
     - north
     - one-cycle pulse: the last write-back half row of an op was granted
   * - ``seq_error``
     - out
     - 1
     - north
     - sticky protocol error, cleared by reset
   * - ``bist_start``
     - in
     - 1
     - north
     - one-cycle pulse: start the BIST engine (acted on only with ``test_mbist`` high)
   * - ``bist_program``
     - in
     - 96
     - north
     - march program, static while the engine runs
   * - ``bist_select``
     - in
     - 3
     - north
     - macro whose result ``bist_result`` shows
   * - ``bist_busy``
     - out
     - 1
     - north
     - the engine is running
   * - ``bist_fail``
     - out
     - 1
     - north
     - some macro has captured a failing address since the last start
   * - ``bist_result``
     - out
     - 15
     - north
     - ``{overflow, valid1, valid0, addr1[5:0], addr0[5:0]}`` of the selected macro
   * - ``test_mbist``
     - in
     - 1
     - north
     - static: the BIST engine owns the macros and the functional links are idle
   * - ``scan_en``
     - in
     - 1
     - north
     - scan enable of this partition (from the top's per-phase register)
   * - ``scan_in``
     - in
     - 8
     - north
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - north
     - chain outputs, tied low in the RTL

Partition macro numbers (``bist_select`` and the BIST results): 0 bank P low, 1 bank P high, 2 bank Q low, 3 bank Q high,
4 staging low, 5 staging high. Their wrapper instances in ``opb_part`` are ``u_bank_p_lo``, ``u_bank_p_hi``,
``u_bank_q_lo``, ``u_bank_q_hi``, ``u_stage_lo`` and ``u_stage_hi``, each holding the macro as ``u_macro``. The table's
are ``u_pattern_table.u_table_lo`` and ``u_pattern_table.u_table_hi`` in ``opb_top``. The table engine's macros are 0 low
and 1 high. ``LANE_WINDOW`` is set in the package ``opb_pkg`` and read back in the CONFIG register.

Top ports
---------

Ports with ``<k>`` exist for k = 0 to 3 and connect to partition k with the partition's names
(``simd<k>_rd_data`` to ``simd_rd_data`` of ``u_part<k>``). The top adds only buffers on them, so their timing and
behaviour are the partition's, except that the handshake outputs are also forced low during a core reset.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.06 GHz
   * - ``clk_apb``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk_core``
   * - ``clk_scan``
     - in
     - 1
     -
     - scan clock, 400 MHz, from the tester
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously
   * - ``rst_apb_n``
     - in
     - 1
     - async
     - APB reset, active low, asserted asynchronously
   * - ``wop_valid``
     - in
     - 1
     - core
     - a wave op is offered
   * - ``wop_ready``
     - out
     - 1
     - core
     - the sequencer accepts the wave op
   * - ``wop_simd``
     - in
     - 2
     - core
     - target SIMD (partition)
   * - ``wop_pattern``
     - in
     - 7
     - core
     - pattern table index
   * - ``wop_tiles``
     - in
     - 4
     - core
     - tile count minus one
   * - ``wop_wb_base``
     - in
     - 10
     - core
     - write-back base address
   * - ``wop_code``
     - in
     - 8
     - core
     - matrix operation, passed to ``mc<k>_op_code``
   * - ``simd<k>_rd_*``, ``simd<k>_wb_*``
     - 
     - 
     - core
     - partition k's west links
   * - ``mc<k>_feed_*``, ``mc<k>_op_code``, ``mc<k>_res_*``
     - 
     - 
     - core
     - partition k's east links
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - apb
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - apb
     - byte address, word aligned
   * - ``apb_pwdata``
     - in
     - 32
     - apb
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - apb
     - read data
   * - ``apb_pready``
     - out
     - 1
     - apb
     - access complete
   * - ``apb_pslverr``
     - out
     - 1
     - apb
     - access failed
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in shift and capture
   * - ``test_mbist``
     - in
     - 1
     - static
     - 1 in mbist
   * - ``scan_en``
     - in
     - 1
     - scan
     - scan enable, pipelined (see scan protocol)
   * - ``scan_in``
     - in
     - 36
     - scan
     - chain inputs: ``[8k+7:8k]`` partition k, ``[35:32]`` the top's chains 0 to 3
   * - ``scan_out``
     - out
     - 36
     - scan
     - chain outputs, numbered as ``scan_in``; tied low in the RTL
   * - ``scan_phase``
     - out
     - 1
     - scan
     - level of shift phase 0, from a register on ``clk_scan``

Wave ops and the sequencer
--------------------------

A wave op names a SIMD, a pattern, a tile count (1 to 16), a write-back base and a matrix operation. ``wop_ready`` is
registered. It is high when the sequencer's input register is empty and the core is out of reset and not in mbist. An
accepted op is in the input register in the next cycle, so ``wop_ready`` is low in that cycle and at most one op is
accepted in two cycles. In that cycle the op moves on to its SIMD's queue of two entries if that queue has room, and
otherwise it waits in the input register, which then blocks ops for every SIMD.

The op at the head of a SIMD's queue is sent to its partition when the partition's descriptor slot is free (one credit
for each partition, returned by ``seq_taken``). The sequencer reads the op's pattern from the table when it sends the op,
so a pattern must not be rewritten while an accepted op that uses it has not been sent. The op has been sent, and its
pattern read, by the time the partition accepts its first half row. One op is sent in each cycle at most, with
round-robin order among the SIMDs. Partition k sees the descriptor on its ``seq_op_*`` pins k + 3 cycles after the
sequencer issues the table read. A queue entry is freed once its op is sent. OP_DONE counts the ops of each SIMD whose
last write-back half row was granted.

Partition operation
-------------------

Ops and tiles
~~~~~~~~~~~~~

The partition has one descriptor slot. A descriptor on ``seq_op_*`` is written into it, and ``seq_taken`` pulses when the
op's first half row is accepted at the west pins, which moves the slot's op into the fill side. A descriptor that arrives
while the slot is full is a protocol error of the top and is dropped (``seq_error`` is set).

The partition also keeps a write-back queue of four entries, each with an op's write-back base and tile count. An entry is
pushed when the op's first half row is accepted and is popped when the op's last write-back half row is granted, which
also pulses ``seq_done``. The first half row of an op is not accepted while this queue is full. The queue lets an op's
results be written back after later ops have taken over the descriptor slot and the banks. The results of an op must
not wait for the feed of the fourth op after it, because that op's first half row waits while the queue holds the four
ops before it, and the oldest of them leaves the queue only when its write-back ends.

Fill
~~~~

Half rows are accepted in order at one per cycle at most. Each is permuted with its op's pattern and written to the bank
that the tile fills; the banks P and Q take tiles alternately, starting with P after reset. The permute stages switch to an
op's pattern exactly when that op's first half row passes them, so a tile never mixes two patterns.

``simd_rd_ready`` is high when all of these hold:

- the partition is out of reset and ``test_mbist`` is low;
- the fill side has an op with tiles left, or the descriptor slot holds one (and, for an op's first half row, the
  write-back queue has room);
- for a tile's first half row, the bank that it fills is empty, or is being fed with at most S + 1 feed reads left to
  issue;
- the write pipeline is not held.

When the write-back queue is full and the other conditions hold, ``simd_rd_ready`` for an op's first half row rises two
cycles after the grant that frees an entry, which is one cycle after the ``seq_done`` pulse.

A bank row is written only after every feed read of the tile that the bank held before has been issued. When the matrix
core stalls the feed, the write pipeline therefore holds the new tile's first write, and ``simd_rd_ready`` falls at the
latest one cycle after the hold begins; no accepted half row is lost or overwritten. Without a stall this hold never
occurs.

The minimum link rate is 64 half rows of a tile within 128 cycles after ``simd_rd_ready`` rises for its first half row. At
that rate, and with ``mc_feed_ready`` high, the feed streams one word in every cycle across tile boundaries.

``simd_rd_half`` must alternate, starting at 0 with each tile's first half row, and ``simd_rd_last`` must be high exactly
with the 64th. A mismatch sets ``seq_error``; the partition counts half rows itself and carries on.

Feed
~~~~

A tile is fed once all its 64 half rows are written. Words are issued in feed order, one per cycle while
``mc_feed_ready`` is high. ``mc_feed_valid`` stays high with the same word until it is taken. The next tile's first word
follows the previous tile's last word in the next cycle when the next tile is complete. ``mc_op_code`` carries the
tile's op code while any of its words is offered.

Latency: when the last half row of a tile is transferred in cycle 0 and the partition is not feeding, the tile's first
word is offered (``mc_feed_valid`` and ``mc_feed_first`` high) in cycle S + 5: 9 cycles at W = 2 and 7 at W = 4 or 8.

Results and write-back
~~~~~~~~~~~~~~~~~~~~~~

``mc_res_ready`` is registered. It is low in reset, in mbist, and when the staging buffer cannot take two more words;
otherwise high. Result words enter the 64-entry staging buffer in order. Each complete entry is dealt back to register
lane order and offered on ``simd_wb_*`` with its address. Write-back half rows leave in order, at most one a cycle, and
``simd_wb_valid`` stays high with the same half row until it is granted. While a result word arrives in every cycle, each
staging macro is written in every other cycle and read only in the others. An entry is then read over two cycles, and
half rows leave at one in two cycles, the rate at which the entries arrive. A backlog therefore drains only in the gaps
of the result stream. With grants in exactly half the cycles and ``mc_res_valid`` high in every cycle, ``mc_res_ready``
stays high.

``mc_res_last`` must be high exactly with the 128th word of each tile, or ``seq_error`` is set. The partition counts
result words itself and carries on. A tile waits for results from the cycle after its first feed word is taken. Result
words that arrive while no fed tile is waiting for results are dropped and set ``seq_error``.

Where requests meet
~~~~~~~~~~~~~~~~~~~

- Fill write and feed read on one macro: never at once, because of the write rule above.
- Staging write and write-back read on one macro: the write goes first and the read waits for the macro's next free
  cycle.
- Functional and BIST access to a macro: the BIST engine owns every macro while ``test_mbist`` is high, and functional
  access owns them otherwise.

Reset and mbist
~~~~~~~~~~~~~~~

A partition reset empties the banks, the staging buffer, the descriptor slot and the write-back queue, and clears
``seq_error`` and the BIST results. Macro contents are kept. While ``test_mbist`` is high every functional valid and
ready output is low, in every mode and whatever the registers hold, and the engine acts on ``bist_start``.

The handshake outputs (``simd_rd_ready``, ``simd_wb_valid``, ``mc_feed_valid``, ``mc_res_ready``) are the partition's
own values ANDed with ``seq_run`` and with NOT ``test_mbist`` at the pins, and the handshake inputs (``simd_rd_valid``,
``simd_wb_grant``, ``mc_feed_ready``, ``mc_res_valid``) are ANDed with ``seq_run`` before any logic sees them.

While ``scan_en`` is high no macro is enabled, in functional or BIST use alike, so scan shift leaves the macros idle
and their contents unchanged.

Top registers
-------------

The APB slave has no wait states for its own registers, except that a read of APB_STATUS takes three, so that it returns
CORE_RESET as it stands three APB cycles after the access is seen. Registers marked core are in the core domain and are reached
through the crossing, with wait states. Unmapped addresses end with no wait states, with ``apb_pslverr`` high, read 0 and
write nothing. Writes to read-only registers are ignored without an error. Bits that the register table does not name
read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - domain
     - access
     - content
   * - 0x000
     - ID
     - apb
     - RO
     - 0x4F504231
   * - 0x004
     - APB_STATUS
     - apb
     - RO
     - [0] CORE_RESET: the core domain is in reset or has not yet been seen to leave it
   * - 0x008
     - CONFIG
     - apb
     - RO
     - [3:0] ``LANE_WINDOW``
   * - 0x010
     - CORE_STATUS
     - core
     - RO
     - [3:0] ``seq_error`` of partitions 0 to 3, [7:4] SIMD queue not empty
   * - 0x014
     - OP_DONE
     - core
     - RO
     - [8k+7:8k] ops of SIMD k completed since reset, modulo 256
   * - 0x020
     - BIST_CTRL
     - core
     - RW
     - [0] START, write 1 to start the enabled engines (reads 0); [4:1] partition engine enables; [5] table engine enable.
       Reset 0x3E
   * - 0x024
     - BIST_STATUS
     - core
     - RO
     - [4:0] busy (partitions 0 to 3, table); [12:8] fail; [16] done: every engine started by the last START has finished
   * - 0x028
     - BIST_SELECT
     - core
     - RW
     - [2:0] macro, [6:4] engine (0 to 3 partitions, 4 table)
   * - 0x02C
     - BIST_RESULT
     - core
     - RO
     - [6:0] addr0, [14:8] addr1, [16] valid0, [17] valid1, [18] overflow, of the selected macro. A read within 16 core
       cycles of a BIST_SELECT write waits in the core until those 16 cycles have passed
   * - 0x030, 0x034, 0x038
     - BIST_PROGRAM0 to 2
     - core
     - RW
     - program bits [31:0], [63:32], [95:64]; reset March C-
   * - 0x800 to 0xFFF
     - PATTERN
     - core
     - RW
     - pattern p, word w at 0x800 + 16p + 4w holds bits [32w+31:32w]

The table is two 128x64 macros, low (bits 63:0) and high (bits 127:64). A write of word 0 or 2 is held in one register
shared by both words, which a core reset does not clear. The write of word 1 or 3 then writes, at its own pattern index,
the held word as bits [31:0] and its own data as bits [63:32] of the low or high macro. A read returns the macro's
word. A sequencer read and an APB access to the table in the same cycle: the sequencer reads first and the APB access
takes the next free cycle, so a read returns the old pattern when both name one index. A table read and a write of
word 1 or 3 are acknowledged two core cycles after their macro edge, so a table access that ends without
``apb_pslverr`` has been performed. In mbist, APB accesses to the table end with ``apb_pslverr`` high and have no
effect.

No table macro is enabled at a core edge while ``rst_core_n`` is low, except at the first edge after it fell, which
still makes an access issued before it. In mbist the BIST engine's enables reach the macros only while the core's run
flag is high, which the core reset clears at that first edge, so a core reset also stops a running table BIST there.
After shift or capture the table's pin registers hold the chains' values until
the core reset clears them; a register that test mode clears keeps them off the macros, so a core reset that follows
scan with the clocks stopped keeps the table's contents. The table's BIST engine is not gated that way, so that a
program and start state loaded by scan run from the first edge: after scan with ``test_mbist`` high, lower
``test_mbist`` in the core reset before the clocks run, or the engine's scanned state can reach the table macros
before the reset clears it.

APB crossing
~~~~~~~~~~~~

An access to a core register raises a request that the core samples through a two-flop synchronizer. The core performs
the access in the cycle after it sees the request, raises an acknowledge with the read data, and the APB side ends the
access with ``apb_pready`` when it sees the acknowledge. The request then falls, the core lowers the acknowledge, and a
new request starts only once the acknowledge is seen low. Data and address are held until the acknowledge.

.. list-table::
   :header-rows: 1

   * - case
     - outcome in the core
     - APB response
   * - no reset
     - access performed once
     - ``apb_pready`` with data, ``apb_pslverr`` low
   * - core reset before the core sees the request
     - nothing
     - ends with ``apb_pslverr`` high
   * - core reset after the core sees the request
     - the access is performed; a register written is then reset, a table write stays. A table write whose macro
       edge had not come by the core's first edge after ``rst_core_n`` fell is not performed
     - ends with ``apb_pslverr`` high, or low when the acknowledge had already entered the APB side's synchronizer
       (the reset came less than three APB cycles before ``apb_pready``)
   * - access to a core register while CORE_RESET is set
     - nothing
     - ends with ``apb_pslverr`` high, after the wait states that the flag's synchronizer takes
   * - APB reset during an access
     - performed if the core had seen the request, else nothing
     - none; the access is abandoned
   * - first access after an APB reset
     - performed once
     - waits until the acknowledge of an earlier access has fallen

The APB side sees the core reset through a reset synchronizer on ``clk_apb`` whose stages ``rst_core_n`` clears
asynchronously, so a core reset shorter than an APB cycle is still seen. It releases six ``clk_apb`` edges after
``rst_core_n`` rises, later than the core's run flag rises. CORE_RESET is high while that synchronizer is in reset or
the synchronized run flag is low, and it reaches the access logic and the register through a further two-flop
synchronizer, so it rises two to three APB cycles after ``rst_core_n`` is asserted. An APB_STATUS read that starts after
``rst_core_n`` was asserted therefore reads CORE_RESET high until the core has left reset. An access that starts before
CORE_RESET is seen takes the path of the crossing table above. The crossing's synchronizers on ``clk_apb`` act only in
test mode, which clears the acknowledge's and the run flag's and sets CORE_RESET's. Every other ``clk_apb`` register is
reset by ``rst_apb_n``, and also for two ``clk_apb`` edges after ``test_mode`` falls.

The core sees CORE_RESET through a two-flop synchronizer on ``clk_core``, which test mode also sets. While it sees
CORE_RESET high, the core takes no request and ends an access it has not acknowledged without an acknowledge. After its
own reset it takes a request only once it has seen CORE_RESET rise and fall again. While CORE_RESET is high the APB side
raises no request and ends a raised one with ``apb_pslverr`` high, so a request raised before the APB side saw the reset
is never performed. After test mode, CORE_RESET reads high until the core's run flag has been seen high through the run
flag's synchronizer and then CORE_RESET's, and it does not fall before that. Once it reads low, the core takes requests
again, also when mbist is entered again after scan without a reset, and it rises again only with a core reset or test
mode. The APB side's state and request registers are in the chains, and the reset after test mode clears what scan
loaded into them, so an access may start in the first APB cycle after that reset ends.

Resets
------

``rst_core_n`` and ``rst_apb_n`` are asserted asynchronously and released through two-flop synchronizers in their own
domains. A reset of one domain leaves the other running.

Core reset. The top's core logic and, through the spine, every partition are reset. ``wop_ready``, ``simd<k>_rd_ready``,
``mc<k>_res_ready``, ``mc<k>_feed_valid`` and ``simd<k>_wb_valid`` are forced low at the ports from the moment
``rst_core_n`` is asserted, and stay low until the core run flag rises, 12 cycles after the synchronizer releases. By then
the reset has reached partition 3 and the upward spine has drained, so no status from before the reset reaches the
sequencer. ``mc<k>_res_ready`` rises with the run flag, and ``wop_ready`` one cycle later. The pattern table keeps its
contents; BIST programs are reset to March C- and BIST results are cleared.

APB reset. The APB registers and the APB side of the crossing are reset, as in the table above. The core domain is not.
An APB reset leaves CORE_RESET and its synchronizers running, so APB_STATUS shows the core's state as soon as the APB
side leaves reset.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``test_mbist``
     - use
   * - func
     - 0
     - 0
     - 0
     - normal operation
   * - mbist
     - 0
     - 0
     - 1
     - BIST engines drive every macro at speed; functional ports are idle
   * - shift
     - 1
     - 1
     - 0 or 1
     - scan load and unload at 100 MHz per phase
   * - capture
     - 1
     - pulsed 0
     - 0
     - stuck-at capture on the shift phases

``test_mbist`` changes only while ``rst_core_n`` is asserted, with one exception: with ``test_mbist`` held at 1,
``test_mode`` may change while ``clk_core``, ``clk_apb`` and ``clk_scan`` are stopped. This lets BIST results be unloaded
by scan, and a program and start state loaded by scan be run, without a reset clearing them. A core reset follows mbist
before functional use.

The clock muxes are combinational, so ``test_mode`` must change only where no mux output makes an edge. Before
``test_mode`` rises, stop ``clk_core`` and ``clk_apb`` high and keep ``clk_scan`` stopped with the divider in its first
state, where phases 0 and 1 are low and phases 2 and 3 are high. Before ``test_mode`` falls, stop ``clk_scan`` with the
divider in that first state (``scan_phase`` low after a multiple of four edges from the start) and stop ``clk_core`` and
``clk_apb`` low.

Scan
----

Shift phases. ``clk_scan`` drives a two-flop Johnson counter, which is held in its first state while ``test_mode`` is low.
``test_mode`` reaches the counter through a two-flop synchronizer on ``clk_scan``. If edge m is the first ``clk_scan``
rising edge that samples ``test_mode`` high, phase 0 rises at edge m + 2, phase 1 at m + 3, phase 2 at m + 4, phase 3 at
m + 5, and each phase repeats every four edges, high for two ``clk_scan`` periods. ``scan_phase`` shows the level of phase 0,
changed by the same ``clk_scan`` edges. Partition k and top register group k shift on phase k.

Pipelined enable. ``scan_en`` is sampled by one register for each phase on that phase's rising edge, and that register
drives the scan enable of partition k and top group k. A change of ``scan_en`` between phase 3's edge and phase 0's edge
is sampled by all four registers in the following round of edges, and takes effect at each group's next edge after that:
one shift cycle after the pin changes.

Chains. Partition k has eight chains from ``scan_in[8k+j]`` to ``scan_out[8k+j]``, balanced within one flop. The top has
four chains from ``scan_in[32+k]`` to ``scan_out[32+k]``. Every top chain starts in group 0 and crosses forward through
groups 1, 2 and 3, with a lockup latch at each crossing, and takes a quarter of every group's flops.

After scan. Shift and capture leave every scanned register of the core domain as the chains loaded it, including the
partitions' ready, slot and bank state and the top's run flag, which once loaded high stays high until a core reset.
The APB side is reset for two ``clk_apb`` edges when ``test_mode`` falls. The ports are therefore undefined after scan
until the resets act. Before functional use ``rst_core_n`` and ``rst_apb_n`` must both be asserted, at the latest when
``test_mode`` falls, and released as after power-up. The handshake outputs are then low from the moment ``rst_core_n``
is asserted, as for any core reset.

Memory BIST
-----------

Each partition has one engine for its six macros and the top has one for the two table macros. An engine runs a program
of up to eight march elements over all its macros in parallel, one operation per cycle at the core clock, after the
programmable pattern of "A 370-MHz Memory Built-In Self-Test State Machine" (section "Data-Generation Techniques").

.. list-table::
   :header-rows: 1

   * - program bits
     - field
   * - [2:0]
     - element count minus one
   * - [4:3]
     - data background: 0 solid, 1 checkerboard, 2 row stripe, 3 column stripe
   * - [7:5]
     - zero
   * - [8+11e+10 : 8+11e]
     - element e: [0] address order (0 up, 1 down), [2:1] operation count minus one, [10:3] operations, operation j in
       bits [3+2j+1 : 3+2j] as {invert, write}

An element visits every address in its order and applies its operations to each address in turn. A write stores the
background, inverted if the operation says so; a read compares the macro's word with it. Background bit b of address a is
0 (solid), a XOR b (checkerboard), a (row stripe) or b (column stripe), each taken modulo 2. The reset program is
March C-: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0, with a solid background. Its value is
0x000000000330C60C83100805 (BIST_PROGRAM0 = 0x83100805, BIST_PROGRAM1 = 0x0330C60C, BIST_PROGRAM2 = 0).

Each macro has two failed-address registers with valid flags and an overflow flag. A failing read at an address that is
already stored is ignored. Otherwise the address goes into the first free register, and with both in use the overflow
flag is set. ``bist_fail`` (BIST_STATUS fail) is high when valid0 of any macro is set.

A START is acted on only while ``test_mbist`` is high. It clears the results of the engines that it starts, and no
others. BIST_STATUS done reads 0 from a core reset until the first START. A START clears done, and done is set again 16
cycles after the START is written at the earliest, once no engine that the START started is busy. With no engine
enabled, done is set after those 16 cycles, which at the stated clock periods is sooner than the next APB access can
reach the core.
