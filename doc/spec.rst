kayes-topn specification
========================

kayes-topn keeps the N best rows of one table scan. Rows arrive on a 512-bit
AXI4-Stream at one beat of four tuples per core cycle. Four predicate lanes
range-test two columns of each tuple and drop every row whose key cannot beat
the current boundary. The survivors wait in one FIFO per lane, and an arbiter
inserts one of them every second cycle into a pipelined 4-ary min-heap whose
root is the boundary. At the end of the scan the heap drains in key order on
a 128-bit AXI4-Stream, one result every two cycles. N is set per query, from
1 to 1,024. Predicates, N and status sit behind a 32-bit AXI4-Lite port.

The block is built flat on ASAP7 at 1,066.7 MHz (937.5 ps). Its
synthesized netlist holds 56,621 cells beside eight fakeram macros (Planned
size). The chip carries eight copies, one for
each 64-bit LPDDR5X interface at 8,533 MT/s, so one beat per core cycle
(68.27 GB/s) matches the memory.

What is seen at the ports and registers, the query states and the outcome of
ABORT and of each reset are in the interface note. This document covers the
inside of the block, its floorplan and clocking, and the sizes and budgets
that follow from them.

Operation
---------

A query starts with a START written to CONTROL. In CLEAR the block copies
TOP_N and the four column bounds and rewrites every heap entry in 256 cycles.
In SCAN it accepts the row packet. Each present tuple is tested in its lane
in the cycle after its beat is accepted, and a survivor is written into the
lane's FIFO at the end of that cycle. The arbiter takes one row per issue
slot from the fullest FIFO and presents it to the heap, which keeps it if it
beats the root. Once the beat with ``rows_tlast`` is accepted the block waits
in FLUSH until the ingest register, the FIFOs and the heap pipeline are
empty. In DRAIN it pops the heap exactly N times and sends the popped rows,
the worst kept row first. The result count, the row count and the number of
inserts stay readable in DONE.

Data and ordering
-----------------

Tuple fields, the locator and the result format are given in the interface
note. Inside the block an entry is 114 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 113:112
     - class: 0 EMPTY, 1 ROW, 3 DRAINED
   * - 111:48
     - key
   * - 47:0
     - locator

Entries compare as unsigned numbers on class and key, and then in reverse on
the locator. A row X beats a row Y exactly when X's entry is the greater, so
the earlier of two rows with equal keys wins. The class puts EMPTY below
every row and DRAINED above every row. Locators are unique within a query,
so two ROW entries are never equal.

The lane test uses the key alone (the root is EMPTY, or the row's key is
greater than the root's key). That is exact because every entry in the heap
has a smaller locator than any row still in the lanes. A row whose key
equals the root's key therefore loses to the root. A root that is a few
cycles old only lets extra rows through, and stage 0 of the heap discards
them.

Units
-----

The RTL has one module per file. Cell counts are those of one instance in
the synthesized netlist at ``FIFO_DEPTH`` 6 (Planned size), with the cells of
the instances inside it unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - cells
   * - ``row_ingest``
     - input register on the west edge, tkeep decode, locator counter,
       registered ``rows_tready``
     - 1,850
   * - ``predicate_lane`` (4)
     - two 32-bit range tests and the boundary test, written straight into
       the lane's FIFO
     - 4 x 811
   * - ``lane_fifo`` (4)
     - flip-flop FIFO of ``FIFO_DEPTH`` entries of 112 bits, one clock gate
       per entry
     - 4 x 1,290
   * - ``insert_arbiter``
     - one pop per issue slot from the fullest FIFO, round-robin among
       equal counts, heap input register, pop requests from the drain
     - 895
   * - ``heap_pipeline``
     - slot toggle, clear sequencer, root and flip-flop levels 1 and 2, entry
       and decision registers of each stage, registered select copies
     - 11,599 without its stages, compares, SRAM levels and clock gates
   * - ``heap_stage`` (4)
     - decision of stage 1, 2 or 3, or of stages 4 and 5 together, with the
       child and sibling compares and the order bits and smallest position
       for both outcomes
     - 856 (829 for stage 2) without its compares and ``heap_smallest``
   * - ``heap_compare`` (30)
     - strict order of two entries, two for stage 0 and seven in each
       ``heap_stage``
     - 422
   * - ``heap_smallest`` (4)
     - smallest position of a word from its order bits
     - 16
   * - ``heap_sram_level`` (3)
     - macros of one SRAM level as the banks of one word, word register with
       forwarding, copies of the smallest position
     - 4,579 (4,510 for level 5) without its five clock gates
   * - ``sram_64x256``, ``sram_256x128``
     - wrappers of ``fakeram7_64x256`` (levels 3 and 4) and
       ``fakeram_256x128`` (level 5)
     - macros
   * - ``result_drain``
     - pop issue, two-entry output buffer, ``results_tlast``, result counter
     - 1,485
   * - ``query_control``
     - query states, copies of TOP_N and the bounds, flags, START and ABORT
       from the register side
     - 1,029
   * - ``csr_regs``
     - AXI4-Lite slave on ``cfg_clk``, register map, START and ABORT
       pulses, sampled core reset
     - 1,490
   * - ``reset_sync``, ``clock_gate``
     - wrappers of the synchronizer flip-flops and the clock gate of the kit
     - 7 and 1 (2 and 77 instances)

Heap
----

The heap is a 4-ary min-heap of 114-bit entries with 1,024 positions in six
levels. Its root is the smallest entry, the worst row kept, and it is the
boundary that the lanes test against. Every op replaces the root and sifts
down one level per cycle, so an op issued in cycle t runs stage l at a node of
level l in cycle t+l. Ops start at most once every two cycles. Every compare
in the heap is the strict order of Data and ordering (class and key, then the
locator in reverse).

Ports
~~~~~

``heap_pipeline`` has these ports besides ``clk``, ``rst_n`` and ``scan_en``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``op_valid``
     - in
     - 1
     - an op runs stage 0 in this cycle
   * - ``op_pop``
     - in
     - 1
     - the op is a pop, key and locator are ignored
   * - ``op_key``
     - in
     - 64
     - key of an insert
   * - ``op_locator``
     - in
     - 48
     - locator of an insert
   * - ``clear_start``
     - in
     - 1
     - starts a clear
   * - ``clear_limit``
     - in
     - 11
     - N, 1 to 1,024, read in every cycle of a clear
   * - ``slot``
     - out
     - 1
     - high in the cycles in which an op may run stage 0
   * - ``busy``
     - out
     - 1
     - an op is presented or in a stage, or a level write is pending
   * - ``clear_busy``
     - out
     - 1
     - the clear sequencer runs
   * - ``root_class``, ``root_key``, ``root_locator``
     - out
     - 2, 64, 48
     - the root entry

Levels and words
~~~~~~~~~~~~~~~~

Node j of level l has heap index offset(l) + j, with offsets 0, 1, 5, 21, 85
and 341. The four children of node j are word j of level l+1, positions 0 to
3, so one read returns all four siblings. Levels 0 to 2 are flip-flops and
levels 3 to 5 are single-port SRAM. Each SRAM level is one
``heap_sram_level``, whose macros are the banks of one word, with one word
register.

.. list-table::
   :header-rows: 1

   * - level
     - heap indices
     - storage
     - words addressed
   * - 0
     - 0
     - root register
     - 1 entry
   * - 1
     - 1 to 4
     - flip-flops
     - 1
   * - 2
     - 5 to 20
     - flip-flops
     - 4
   * - 3
     - 21 to 84
     - two ``fakeram7_64x256``, banks 0 and 1
     - 16 of 64 (0 to 15)
   * - 4
     - 85 to 340
     - two ``fakeram7_64x256``, banks 0 and 1
     - 64 of 64
   * - 5
     - 341 to 1,364
     - four ``fakeram_256x128``, banks 0 to 3
     - 256 of 256

With N at most 1,024 only heap indices 0 to 1,023 can hold rows, which ends
in word 170 of level 5. Words 171 to 255 are cleared and read like the others
and always hold DRAINED entries.

EMPTY is stored as all zeros and DRAINED as class 3 with key and locator 0.
A word holds four entries and six order bits. In a flip-flop word, position p
is bits 114p+113 to 114p and the order bits are 461:456, 462 bits in all. An
SRAM word is 512 bits across its banks, laid out as below, and every bit is
written on every write.

.. list-table::
   :header-rows: 1

   * - levels
     - bank
     - bits
     - contents
   * - 3 and 4
     - 0
     - 113:0, 227:114
     - entries 0 and 1
   * - 3 and 4
     - 0
     - 233:228
     - order bits
   * - 3 and 4
     - 0
     - 255:234
     - 11 copies of ``first[0]`` on the even bits and of ``first[1]`` on the
       odd bits
   * - 3 and 4
     - 1
     - 113:0, 227:114
     - entries 2 and 3
   * - 3 and 4
     - 1
     - 255:228
     - 14 copies of ``first[2]`` on the even bits and of ``first[3]`` on the
       odd bits
   * - 5
     - b
     - 113:0
     - entry b
   * - 5
     - 0
     - 119:114
     - order bits
   * - 5
     - 0
     - 127:120
     - 8 copies of ``first[0]``
   * - 5
     - 1 to 3
     - 127:114
     - 14 copies of ``first[b]``

``first`` is the one-hot smallest position of the word. Every copy of a bit
holds the same value. Each bank keeps the copies for its own entries, so the
smallest child is selected from each bank's read data without a decode.

Order bits
~~~~~~~~~~

The order bits record the pairwise order of the four entries. Bit b(i,j), for
the pairs (0,1), (0,2), (0,3), (1,2), (1,3) and (2,3) from the lowest bit up,
is 1 when position i sorts before position j. Two entries are equal only when
both are EMPTY or both are DRAINED. A value written into a position sorts
after a sibling equal to it, and the bits of the pairs without the written
position keep their value. The smallest position follows from the bits alone:

.. list-table::
   :header-rows: 1

   * - smallest position
     - when
   * - 0
     - b(0,1), b(0,2) and b(0,3)
   * - 1
     - not position 0, b(1,2) and b(1,3)
   * - 2
     - not positions 0 or 1, and b(2,3)
   * - 3
     - otherwise

The smallest position is kept in a different place at each level:

- Level 1 keeps it in a register beside the level, loaded from the decision
  of stage 1, which stage 0 uses to select the smallest child.
- Level 2 keeps none. Stage 1 finds its smallest child from the level 2
  order bits in the cycle of stage 0.
- Levels 3 to 5 keep it in the spare macro bits as above and in the word
  register.

At every idle point the order bits of every word agree with its entries for
each pair of unequal entries, and every stored smallest position agrees with
the order bits. A cleared word has all six order bits set and its smallest
position at 0.

Operations
~~~~~~~~~~

An insert carries the entry {ROW, key, locator} and a pop carries DRAINED.

At stage 0 an insert is accepted when the root sorts before its entry. An
insert that is not accepted writes nothing and ends. A pop is always
accepted, and its result is the root as ``root_*`` show it in the cycle in
which the pop runs stage 0. An accepted op compares its entry E with the
smallest child C of the root. When C sorts before E, the root takes C and
the op moves to C's node at level 1. Otherwise the root takes E and the op
ends.

At stages 1 to 4 the op sits at one node with E. When the smallest child C of
that node sorts before E, the node takes C and the op moves to C's node in the
level below. Otherwise the node takes E and the op ends. At stage 5 the node
always takes E. Only the written position of a word changes. Its order bits
come from comparing the new value with its three siblings, and at levels 3
to 5 the smallest position of the word follows from them.

Because the test is strict, a row never moves into a DRAINED position and an
EMPTY entry never moves down. A pop's DRAINED entry sinks until its smallest
child is DRAINED or it reaches level 5. As content, an accepted insert
replaces the smallest entry with its row and a pop replaces it with DRAINED.
After a clear the heap holds N entries that are not DRAINED, and each pop
removes one.

Schedule
~~~~~~~~

``slot`` toggles every cycle. ``rst_n`` clears it, so it is low in the first
cycle after reset. An op may run stage 0 only in a cycle with ``slot`` high,
which puts stages 0, 2 and 4 in cycles with ``slot`` high and stages 1, 3 and
5 in the others. Stage 0 has a compare of its own. Stages 1, 2 and 3 have one
decision unit each, and stages 4 and 5 share one, which takes the level 4
word in cycles with ``slot`` high and the level 5 word in the others.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - smallest child from
     - siblings from
     - node written
   * - 0
     - t
     - level 1 flip-flops, bypass
     -
     - root, at the end of t
   * - 1
     - t+1
     - level 2 flip-flops, bypass
     - level 1 flip-flops
     - level 1, at the end of t+2
   * - 2
     - t+2
     - level 3, read at the edge ending t+1, forward
     - level 2 flip-flops
     - level 2, at the end of t+3
   * - 3
     - t+3
     - level 4, read at the edge ending t+2, forward
     - level 3 word register
     - level 3, at the edge ending t+4
   * - 4
     - t+4
     - level 5, read at the edge ending t+3, forward
     - level 4 word register
     - level 4, at the edge ending t+5
   * - 5
     - t+5
     -
     - level 5 word register
     - level 5, at the edge ending t+6

Each decision is registered, and every level below the root takes its new
value, order bits and smallest position in the cycle after the decision. The
root is written at the end of stage 0, and the lanes compare against the new
root from t+1. ``busy`` stays high until the last write of the op, at most
until t+6.

SRAM reads are issued a stage ahead. In stage L-2 the op reads the word of
level L whose address is the node of level L-1 that the op moves to if it
goes on, which is its node in stage L-2 followed by the smallest position
found there. The read is issued
for every op in stage L-2, also for one that ends there, and its data is then
not used. The word register of level L takes the word read at the end of
stage L-1 when the op reaches that stage. It gives the siblings in stage L,
and in the cycle after stage L the new node value, order bits and smallest
position are merged into it and the whole word is written from it.

Reads of level L fall on the edges ending t+L-2 and writes on the edges
ending t+L+1. With ops an even number of cycles apart, the reads and writes
of one macro fall on edges of opposite parity, and a macro never sees a read
and a write at one edge.

Forwarding and bypass
~~~~~~~~~~~~~~~~~~~~~

Two ops issued two cycles apart are two levels apart. The op ahead writes
each level in the cycle in which the op behind reads it for its smallest
child, and every stage takes the word as it stands after that write:

- Stage 0 reads level 1 in the cycle at whose end the op ahead writes it. Its
  select is formed a cycle early from the decision of the op ahead in stage
  1, and covers the new value as well as the three unchanged entries.
- Stage 1 reads level 2 in the cycle at whose end the op ahead writes it. In
  the cycle of stage 0 the heap registers the smallest of the nodes that the
  write leaves unchanged. Stage 1 takes the new value instead when it comes
  first in the word.
- Stages 2 to 4 read level L at the edge before the op ahead writes it. When
  the read address equals the address of the level's word register, the word
  register serves the read in place of the macro, with the new value of the
  op ahead merged in.

After a clear the word register of each SRAM level holds the current
content of the word at its address, whether that word was last cleared, read
or written. The address match therefore needs no valid bit, and an op that
ended above a level leaves that level's register equal to the macro. A reset
can drop a pending write and leave the register ahead of the macro. The clear
at every START restores it.

The sibling words need no bypass. Levels 1 and 2 are written a cycle before
stages 1 and 2 read them, and the word registers of levels 3 to 5 load after
the write of the op ahead is merged. Each op therefore sees every level with
the writes of all earlier ops. The root in every cycle, every pop result and
the content at every idle point are those of running the ops one at a time.

Issue
~~~~~

The heap does not check its inputs, and its caller keeps two rules:

- ``op_valid`` is high only in cycles with ``slot`` high.
- No op is presented while ``clear_start`` or ``clear_busy`` is high.

An op off the slot phase would meet another op in the unit that stages 4
and 5 share, and could read and write one macro at one edge. ``insert_arbiter`` loads the heap input register at the end of
each cycle with ``slot`` low. In SCAN and FLUSH it takes the row from the FIFO
with the highest registered count in that cycle, round-robin among equal
counts, and in DRAIN it takes the pops that ``result_drain`` requests. A row
written into a FIFO at the end of a cycle can therefore be taken at the end of
the next.

``query_control`` starts a clear only when ``busy`` is low. If a clear starts
with ops in flight, each op stops at the stage it has reached, the writes
already decided still land, and the clear then rewrites every level.

Clear and the N limit
~~~~~~~~~~~~~~~~~~~~~

A clear starts with one cycle of ``clear_start``, after which ``clear_busy``
is high for 256 cycles, counted 0 to 255. In each of them the root is written
EMPTY, every flip-flop entry EMPTY or DRAINED, every flip-flop order bit 1 and
the level 1 smallest position 0. Levels 3 and 4 load word c into their word
registers in cycles 0 to 63 and level 5 in cycles 0 to 255, and each word is
written to the macros one cycle later. The last level 5 write therefore lands
in the cycle after ``clear_busy`` falls, and ``busy`` covers it. No reads run
during a clear, so the macros may be written on every edge.

An entry whose heap index is below N is cleared EMPTY and every other entry
DRAINED. The heap index of position p in word w of level l is offset(l) + 4w
+ p. Within a word the EMPTY positions come first, which is why every cleared
word has all six order bits set and its smallest position at 0. N is at least
1, so the root is EMPTY after every clear.

The N limit lives in the data. No stage compares indices, and a row never
moves into a DRAINED position.

The drain issues exactly N pops. With K rows kept (the smaller of N and the
number of survivors), the first N - K pops return EMPTY and are not sent. The
last pop returns the best row, and its result carries ``results_tlast``. With
no survivor nothing is sent.

Ingest credit
-------------

``rows_tready`` is a register output. In SCAN it is set for cycle n+1 when
every lane satisfies k + r + t + 1 <= ``FIFO_DEPTH`` in cycle n. Here k is
the lane's registered occupancy, r is 1 when the ingest register holds a
tuple for the lane, and t is 1 when ``rows_tready`` is high. These are the
rows that can still reach the lane after k was sampled:

- the tuple in the ingest register in cycle n, written into the lane at the
  end of n (r);
- a beat accepted in cycle n, which only a high ``rows_tready`` can take,
  written at the end of n+1 (t);
- the beat accepted in cycle n+1 under the new ``rows_tready``, written at
  the end of n+2 (the 1).

Without a pop the lane then holds at most ``FIFO_DEPTH`` rows, so no FIFO is
ever written while full. Every term is a register, so the credit adds no
path from the ports. While beats arrive back to back, r and t are 1 and the
rule is k + 3 <= ``FIFO_DEPTH``. A fixed reserve of three from k alone would
never admit a beat at depth 2, whereas this rule admits one into empty FIFOs
at every depth from 2 to 8. A rule of k + 2, which leaves out the beat taken
under the new ``rows_tready``, loses rows.

The credit model (``model/credit_model.py``) is a cycle model of this loop.
``rows_tvalid`` is always high, every beat holds four tuples, each of which
survives at random and independently, and the arbiter pops one row per slot
from the fullest FIFO using the registered counts, round-robin among equal
counts. Half the windows run with each slot phase. With the rule k + 2 at
depth 5 and every row surviving, the model loses a row at the edge ending
cycle 6:

.. list-table::
   :header-rows: 1

   * - cycle
     - ``rows_tready``
     - rows written
     - counts before
     - pop
     - counts after
   * - 4
     - 1
     - 4
     - 2, 3, 3, 3
     - lane 1
     - 3, 3, 4, 4
   * - 5
     - 1
     - 4
     - 3, 3, 4, 4
     -
     - 4, 4, 5, 5
   * - 6
     - 0
     - 4
     - 4, 4, 5, 5
     - lane 2
     - 5, 5, 5, 6 (lane 3 over)

``rows_tready`` in cycle 5 came from the counts of cycle 4, where 3 + 2 <= 5
held, and the beat accepted in cycle 5 reached a full lane 3. With the rule
of the design and every row surviving, no row is lost at any depth from 2 to
8, and one beat in eight is accepted at every depth, the rate of one
insertion per two cycles.

With random survivors the model runs 2,000 windows of 20,000 cycles for each
depth from 2 to 8, after 400 cycles from empty, and reports the worst and the
mean share of cycles that accept a beat. The goal of 68.2 GB/s is 99.902% of
one beat per 937.5 ps, so a window of 20,000 cycles may lose at most 19
beats. No run overflowed a FIFO. The figures below are from ``python3
model/credit_model.py`` with its default windows and seed, which fails on
any overflow, on a depth that accepts no beat, and when depth 6 misses the
goal.

.. list-table::
   :header-rows: 1

   * - survivors
     - depth
     - worst share (%)
     - mean share (%)
     - worst (GB/s)
     - mean (GB/s)
   * - one per 4 cycles
     - 2
     - 56.910
     - 57.520
     - 38.85
     - 39.27
   * - one per 4 cycles
     - 3
     - 82.665
     - 83.300
     - 56.43
     - 56.87
   * - one per 4 cycles
     - 4
     - 98.080
     - 98.415
     - 66.96
     - 67.18
   * - one per 4 cycles
     - 5
     - 99.885
     - 99.949
     - 68.19
     - 68.23
   * - one per 4 cycles
     - 6
     - 99.985
     - 99.999
     - 68.26
     - 68.27
   * - one per 4 cycles
     - 7
     - 99.995
     - 100.000
     - 68.26
     - 68.27
   * - one per 4 cycles
     - 8
     - 100.000
     - 100.000
     - 68.27
     - 68.27
   * - one per 2.2 cycles
     - 2
     - 51.455
     - 52.043
     - 35.13
     - 35.53
   * - one per 2.2 cycles
     - 3
     - 73.330
     - 74.155
     - 50.06
     - 50.62
   * - one per 2.2 cycles
     - 4
     - 90.105
     - 91.103
     - 61.51
     - 62.19
   * - one per 2.2 cycles
     - 5
     - 96.015
     - 97.043
     - 65.55
     - 66.25
   * - one per 2.2 cycles
     - 6
     - 97.935
     - 98.890
     - 66.86
     - 67.51
   * - one per 2.2 cycles
     - 7
     - 98.530
     - 99.560
     - 67.26
     - 67.97
   * - one per 2.2 cycles
     - 8
     - 99.225
     - 99.817
     - 67.74
     - 68.14

Depths 6, 7 and 8 meet the goal in the worst window. Depth 5 meets it on
average but not in every window, so it is ruled out, and depths 2 to 4 miss
it on average too. The load of one
survivor per 2.2 cycles has no goal.

``FIFO_DEPTH`` is a parameter of ``kayes_topn`` (accepted range 2 to 8).
Depth 6 is the smallest depth that meets the ingest figure in every window,
so it is the floor that the credit allows, and ``FIFO_DEPTH`` is 6. The
plan's rule, the depth nearest 50,000 synthesized cells among those that
meet the ingest figure, gives the same depth, because every such depth lies
above 50,000. At the first synthesis the design came to 58,982 cells at
depth 5, 59,994 at depth 6 and 61,542 at depth 8 (run record First
synthesis), so one entry of one lane costs about 190 to 250 cells. Hold and
repair buffers are counted apart from the synthesized cells, because the
macro inputs alone need about one hold cell each at FF.

Planned size
------------

The first-cut estimate was 50,000 cells in three units. The block as built
replaces it with the synthesized count at ``FIFO_DEPTH`` 6. We counted the
netlist that synthesis wrote for routed 6 (``1_2_yosys.v``, RTL of d0728ce,
one module for each instance) by instance path: each instance of a kit cell
counts for the unit whose instance name starts its path below
``kayes_topn``. The eight macros are left out. Buffers and tie cells are
counted, so the total equals the 56,621 synthesized cells of the sign-off
report.

.. list-table::
   :header-rows: 1

   * - unit of the estimate
     - instances
     - estimate
     - synthesized
     - flip-flops
   * - heap
     - ``heap``
     - 22,000
     - 41,436
     - 5,054
   * - lanes and FIFOs
     - ``lane_slice[0..3].test`` (4 x 811) and ``lane_slice[0..3].fifo``
       (4 x 1,290)
     - 12,000
     - 8,404
     - 2,752
   * - ingest, drain, registers and control
     - ``ingest`` 1,850, ``drain`` 1,485, ``registers`` 1,490, ``control``
       1,029, ``arbiter`` 895, two reset synchronizers 14, top level 18
       (16 buffers, a tie cell and one gate)
     - 16,000
     - 6,781
     - 1,368
   * - block
     -
     - 50,000
     - 56,621
     - 9,174

The heap accounts for the whole excess. It holds 41,436 cells against
22,000, while the other two units came in 12,815 cells under their
estimates. By sub-block:

.. list-table::
   :header-rows: 1

   * - part of ``heap``
     - cells
     - flip-flops
   * - 30 ``heap_compare`` of 422 cells, two for stage 0 and seven in each
       ``heap_stage``
     - 12,660
     - 0
   * - three ``heap_sram_level``
     - 13,668
     - 1,528
   * - ``heap_pipeline`` itself
     - 11,599
     - 3,526
   * - four ``heap_stage`` outside their compares
     - 3,397
     - 0
   * - four ``heap_smallest`` and 48 clock gates
     - 112
     - 0

Each of the first three parts is more than half of the heap's estimate:

- Each ``heap_stage`` decides with seven compares of 114-bit entries: the
  smallest child against the entry, and each of the two against the node's
  three siblings. The order bits and the smallest position of both outcomes
  are then ready with the decision (Heap, Operations). Comparing only the
  value written would take four compares, but the last three would follow
  the decision in the same cycle (Timing budget).
- Each SRAM level holds a 512-bit word register, the merge of the new node
  value into it, and two 114-bit four-way selects of the smallest child, one
  from the read data by the stored position copies and one from the register
  (Heap, Levels and words).
- ``heap_pipeline`` keeps the 21 entries of levels 0 to 2 with their order
  bits in 2,424 flip-flops, and the entry and decision registers of the
  stages, the prepared best entry of level 1 and the registered select copies
  in most of the other 1,102 (run record Heap timing, Changes).

``FIFO_DEPTH`` stands at its floor, and no logic was added or taken out to
reach a size, so the planned size is corrected rather than met. It is 56,621
synthesized cells, 13% over the first-cut 50,000. The sign-off size check
leaves out the 5,222 buffers and 8 tie cells, and counted that way, which is
how the design review defined the 50,000, the block holds 51,391 cells, 2.8%
over. The limits carry 100,000 cells for that check, which passes up to 1.5
times the figure. It is a ceiling for the block, not its planned size.
Placement, the clock trees and the repairs add 11,304 cells (10,448 buffers,
793 inverters, most of them in the clock trees, and 65 tie cells, less 2
removed), so routed 6 holds 67,925 placed cells. Routed 7, whose scan
chains are regrouped by clock leaf after the tree, needs 4,748 fewer hold
buffers in the tree stage and holds 62,953. Routed 8, with the same
routing and the repair of fc43a2b, holds 62,944.

Latency and throughput
----------------------

Boundary latency
~~~~~~~~~~~~~~~~

The root is a register and the lanes compare against it in the next cycle.
A lone survivor meets empty FIFOs and an empty heap input register, and no
other row survives in its beat or the beat before. If its beat is accepted
in cycle c, it moves as follows on the two slot phases:

.. list-table::
   :header-rows: 1

   * - event
     - slot in c+3
     - slot in c+4
   * - beat accepted on ``rows_*``
     - c
     - c
   * - in the ingest register, lane test
     - c+1
     - c+1
   * - in its FIFO
     - c+2
     - c+2, c+3
   * - in the heap input register, stage 0, root written at the end
     - c+3
     - c+4
   * - first lane compare against that root
     - c+4
     - c+5

The lone-survivor figure is therefore 4 or 5 cycles against a goal of 8.
Every survivor ahead of a row in the FIFOs or in the same beat delays it by
one slot, two cycles. With four survivors in one beat the last one served
runs stage 0 in c+9 or c+10, and the lanes compare against its root from
c+10 or c+11.

The target of 8 cycles applies to every surviving row that meets empty
FIFOs, and the last of four survivors in one beat misses it at 11 cycles.
The requirements fix one insertion every two cycles, which puts the fourth
row of a beat at stage 0 six cycles after the first. The block is not
signed off against this target.

Drain interval
~~~~~~~~~~~~~~

A pop that runs stage 0 in slot t places the root's value in the output
buffer at the end of t, and ``results_tvalid`` shows it from t+1. The next
pop runs in t+2 and its result shows from t+3. The output buffer holds one
result being presented and one from the pop in flight, so with
``results_tready`` high no pop waits and consecutive results are exactly two
cycles apart. EMPTY results come before every row, so no gap opens once the
first result is out.

Throughput figures
~~~~~~~~~~~~~~~~~~

The testbench's workload run prints three figures, which the locked goals
hold.

``FIGURE ingest_gbps X``
   64 bytes per accepted beat over the cycles of the window, at the core
   period. The window holds at least 20,000 cycles with ``rows_tvalid``
   high, all four tuples present, and starts after the heap holds N rows.
   Each tuple survives at random and independently with probability 1/16,
   an average of one survivor per four cycles. Survivors have keys above
   every earlier key and columns within the bounds, and the others fail the
   column A test, so every survivor also passes the boundary test. Goal: at
   least 68.2.

``FIGURE boundary_cycles X``
   The largest number of cycles from the acceptance on ``rows_*`` of a
   surviving row that meets empty FIFOs to the first cycle in which the
   lanes compare against a root that its own stage 0 wrote, over both slot
   phases, for a lone survivor and for the last of four survivors in one
   beat. Goal: at most 8.

``FIGURE drain_interval_cycles X``
   The largest number of cycles between consecutive results accepted with
   ``results_tready`` held high. Goal: at most 2.

The testbench also prints two figures without a goal.
``FIGURE dense_ingest_gbps X`` is the ingest figure with probability 1/8.8
per tuple (one survivor per 2.2 cycles). ``FIGURE lone_boundary_cycles X``
is the boundary figure for a lone survivor alone. They have names of their
own so that the goals take only the figures above.

Both boundary figures can be measured at the ports through INSERTS. A
probe is a single tuple with columns within the bounds, a key below every
survivor's and above every row already in the heap. A probe accepted d cycles after the survivor's beat is tested in
the cycle after it, and passes its lane exactly when the lanes still compare
against an older root. Each trial sends one survivor beat and one probe, and
INSERTS shows whether the probe passed. Sweeping d on both slot phases, the
figure is the largest d at which a probe still passes, plus 2. For the lone
survivor N is 1, so its stage 0 writes its own key into the root. For four
survivors N is 4 and the heap is filled first with lower keys, so the root
rises above the probe's key only once the last of them has run stage 0. One probe per trial keeps a probe that
passes from being served ahead of a survivor.

Clocking
--------

``core_clk`` (937.5 ps) and ``cfg_clk`` (1,875 ps) come from one source at
chip level. ``cfg_clk`` is ``core_clk`` divided by two, with rising edges
aligned at the ports. Both clocks are created on their ports and timed as
synchronous related clocks, with no clock groups and no synchronizers on the
data between them. Every ``cfg_clk`` edge coincides with a ``core_clk`` edge,
so a path between the domains has one core period, less the uncertainty of
the capturing clock (28 ps for ``core_clk``, 56 ps for ``cfg_clk``).

START and ABORT cross as pulses of one ``cfg_clk`` cycle, which the core sees
for two of its cycles. ``query_control`` acts on the first core edge that
sees a pulse. Two pulses in consecutive ``cfg_clk`` cycles would look like
one longer pulse and act once for two writes. The register side applies one
write at a time and takes the next only after the response, so pulses are
always at least one cycle apart. Status and counters cross the other way as
plain timed paths and are sampled at ``cfg_clk`` edges.

The two clock trees are built to the same insertion delay, because every
register access crosses between them and a skew between the trees counts
against those paths like any other. Clock trunks, from the port to the last
buffers before the flip-flops, route only on M6 and M7 apart from via stacks
and pin stubs. Both clock pins are on M7 on the south edge at about 0.55W
(x = 152 um), close to the inner corner of the L, so the trunk reaches the
west part and the south-east leg alike. The trees are built for the sign-off
limit of 60 ps slew at the register clock pins at the typical corner.

The eight macros are clocked ahead of the registers, each by a chain of
buffers from the ungated ``core_clk`` tree. Their clock-to-output is 218 ps
at every corner, so the early clock costs no hold on the read side; it gives
the read paths into the stage decisions and the hold of the macro inputs the
lead, and takes it from the setup of the macro inputs, which have the most
slack. The chains are built for 80 ps ahead of the registers' mean at SS
before the leaves are balanced; the balancing then raises that mean, so on
the tree of the forward-select RTL the macros led by about 120 to 145 ps
(chains at 254 to 275 ps, register mean 397.7 ps), and the level 5 address
inputs missed setup by up to 19 ps before global routing. A smaller lead is
open.

Clock gates are ``clock_gate`` instances of ``ICGx1_ASAP7_75t_R`` with
``scan_en`` on the test enable. They gate each FIFO entry, the heap flip-flop
levels, the SRAM write registers, the register bank and the ingest register.
The enable of a gate whose flip-flops have a reset includes ``!rst_n``, so
the reset reaches them while the gate would otherwise be closed. Each gate
is placed within 15 um of the root buffer of its gated tree before global
routing, so that the x1 gate never drives a long wire; two gates of the
heap had stood 30 and 52 um away, and that branch came 116 ps late. In the
same way each leaf buffer stands within 15 um of the median of its
registers, and the balancing buffers that feed only that leaf buffer stand
with it, so that no BUFx2 of the balancing drives a long wire into a leaf.

Timing is closed against extracted parasitics. After detailed routing the
flow extracts the routed design and repairs it in two passes, each with 5 ps
of margin at the slow and fast corners. Each pass first swaps cells between
threshold flavours of the same size, which keeps every wire, since the kit's
L, SL and R views of a cell differ only in the implant layer; the scan
flip-flop may take its SLVT view there, though no other step may add a scan
flip-flop. The first pass
then repairs slew, setup and hold, and reroutes only the nets that it
touched. The second pass starts from that routed result extracted again. It
repairs each net whose slew is over the limit on its extracted wire: the
driver takes the smallest larger size of its own kind that brings every pin
of the net to 90% of the limit, and a net that no size clears has its loads
split by place among new buffers. It then delays the clock of each register
that still misses setup by one buffer ahead of its clock pin where the
register's own launch paths keep their slack, and repairs hold. Before its
repair, the first pass finds the registers on port paths by their paths,
measures their clock latency at SS against the mean that the port budgets
use, and gives one such buffer to each that leads the mean by more than
three quarters of the port skew limit. In routed 8 that is
``heap/u_level4/node[3].stored[21]``, which ends scan chain 11, launches
``scan_out[11]`` and sits on an early gated leaf. These buffers hang below
the leaf buffers, so they add no trunk.

In the shift mode both clock ports run at 100 MHz in phase.

Resets
------

Each reset port is asynchronous and active low. Inside, each domain has a
``reset_sync`` with two outputs:

- ``rst_async_n`` asserts at once when the port falls and releases on the
  second clock edge after the port rises. Two ``DFFASRHQNx1_ASAP7_75t_R``
  cells form it.
- ``rst_n`` is ``rst_async_n`` passed through two further plain flip-flops,
  so both of its edges are synchronous to the clock. The first of them also
  resolves the asynchronous assertion.

All logic uses ``rst_n`` as a synchronous reset. Only the two synchronizer
cells of each domain have asynchronous pins. ``rst_async_n`` enters the
logic only at the ready and valid gates of its domain's ports (Ports,
below) and at the first reset flip-flop. Through the handshakes it reaches
the registers of its own domain that a transfer loads:

- in the core, the ingest register and its valid bits, the ready register,
  the query state, the drain's output buffer and pop request, and RESULTS;
- in the register side, the address, data and response holding registers,
  their ready and valid registers, and the read data register.

The register side applies a write from its holding registers and ``rst_n``
alone, so the START and ABORT pulse registers and the settings bank, which
the core samples, change only at ``cfg_clk`` edges. Because both edges of
``rst_n`` fall on clock edges, a reset of one domain changes these
registers only at the edges at which the core samples them anyway, and every
crossing stays a timed path. A pulse register that took ``rst_async_n``
into its input could change between edges and present a partial command to
a core that keeps running. The register side reads the query state and
RESULTS in place, so a read whose address is accepted in the core cycle
after a ``core_rst_n`` fall can return the state or count of either outcome
of a transfer that the fall cut (Known weaknesses).

The reset covers control state (query state, FIFO counts and pointers, the
ingest valid bit, stage valid bits, the slot toggle, the write flags and read
selects of the heap levels, the clear sequencer, the output buffer, counters
and flags) and every CSR register. Data registers (FIFO entries, heap
entries, the SRAM word registers and their addresses) and the macros have no
reset. The word registers have no valid bit, because they serve a read by
address match alone. The clear at START rewrites them with the rest of the
heap.

Ports
~~~~~

Every ready and valid output is its register ANDed with ``rst_async_n`` and
``rst_n`` of its domain. The output falls as soon as the port falls and
rises only once the logic behind it is out of reset, so no transfer completes
while that logic is in reset. The core side gates ``rows_tready`` and
``results_tvalid``. The register side gates ``csr_awready``, ``csr_wready``,
``csr_bvalid``, ``csr_arready`` and ``csr_rvalid``.

One reset alone
~~~~~~~~~~~~~~~

The outcome of each reset alone and of both is given in the interface note.
The register side learns of a core reset from ``core_in_reset``, a
``cfg_clk`` register loaded from the core's ``rst_n`` at every ``cfg_clk``
edge. A CONTROL write that sets START or ABORT gets SLVERR when
``core_in_reset`` is 1 in the cycle in which the write takes effect, which is
the cycle after its address and data have both been accepted. The core's
``rst_n`` falls after the second or third core edge that follows the port's
fall (the third when the first flip-flop resolves late). A write accepted at
the first or second ``cfg_clk`` edge after the fall can therefore still get
OKAY, and the core reset then drops its pulse. A write accepted at the third
``cfg_clk`` edge or later gets SLVERR. In core cycles, OKAY is possible only
for a write accepted within three core cycles of the fall. On release the
core is out of reset before ``core_in_reset`` clears, so no pulse reaches a
core in reset.

A ``cfg_rst_n`` alone clears the pulse registers at a ``cfg_clk`` edge, so the
core sees either a whole pulse or none. A write whose address and data were
both accepted before the fall can still be applied while ``rst_n`` is high,
and its response is then lost behind the port gate. The query in progress keeps
running on the copies made at START.

Minimum lengths
~~~~~~~~~~~~~~~

Each port must stay low for at least 4 cycles of its own clock, and for 4
``cfg_clk`` cycles when both are asserted together.

Let e1 be the first clock edge after the port falls. ``rst_async_n`` is low
from the fall. The first reset flip-flop may sample the change too close to
e1, so it holds 0 from e2 at the latest, and ``rst_n`` is low from e3. The
logic takes its reset at e4. A port that stays low for 4 cycles is still low
at e4, whatever its phase against the clock, so the reset reaches the logic
without relying on the release timing of the synchronizer or the minimum
pulse width of its asynchronous pins. A single edge in reset clears
everything the reset must clear:

- clocks, because each gate's enable includes the reset;
- pipelines, because each stage, the ingest register and the FIFOs are
  emptied by clearing their valid bits or counts, a pending level write is
  dropped with its write flag, and an SRAM write either happens at an edge or
  does not;
- handshakes, because the ports are gated from the fall, and the partner on
  each interface is reset with the same port (see the integration notes).

The SRAM word registers keep their content through a reset, and the clear
at the next START restores them.

When both ports fall together, 4 ``cfg_clk`` cycles are 8 ``core_clk``
cycles, which covers the core's 4. A longer reset has the same outcome.

Scan
----

The design has full scan with 16 chains of about equal length (573 or 574
flip-flops each), stitched by placement after global placement. Once the
clock tree is built, each chain is regrouped by clock leaf: within each
clock part of a chain, the flip-flops that share the net at their clock pin
follow one another, so that only the links between such groups cross
leaves. A shift path has no logic, and with the leaves up to 35 ps apart at
the fast corner every link that crosses leaves needs hold buffers; on the
tree of 33a4af7 the regrouping took the links across leaves from 7,624 to
1,909 and the hold buffers of the tree stage from 6,940 to 2,185 (trial of
the tree stage's repair, run record *Clock trunks and scan order*). The four
synchronizer cells of ``reset_sync`` (asynchronous set and reset, no scan
equivalent in the kit) are the only flip-flops outside the chains. The two
``rst_n`` flip-flops of each domain are scan flip-flops.

In the shift mode ``scan_en`` is held at 1, which opens every clock gate
through its test enable, both clocks run at 100 MHz and both reset ports are
held high. Both clocks are one 100 MHz clock in shift, so a chain may pass
from one domain to the other. In the functional mode ``scan_en`` is 0.
``scan_out`` is tied low in the RTL until insertion.

Floorplan
---------

Outline
~~~~~~~

The block is an L. Its bounding box is W x H with W/H = 1.6, and the
north-east corner of 0.4W x 0.45H belongs to the neighbouring decompressor.
The core stands 0.54 um (10 sites, 2 rows) inside the die. The outline was
sized from the synthesized netlist of d49ad0d, with every flip-flop at scan
flip-flop size, for a starting utilization of 52% of the core L, counting
cells and macros.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cells after the scan swap and tap cells (floorplan of d49ad0d)
     - 8,124 um2
   * - macros, 4 x 33.25 x 46.8 um plus 4 x 16.72 x 84.0 um
     - 11,842 um2
   * - total
     - 19,966 um2
   * - H, 639 rows of 0.27 um
     - 172.53 um
   * - W = 1.6H, 5,112 sites of 0.054 um
     - 276.048 um
   * - notch, 0.4W x 0.45H on the site and row grid
     - 110.43 x 77.76 um
   * - west part, full height
     - 165.618 x 172.53 um
   * - south-east leg
     - 110.43 x 94.77 um
   * - core L area, utilization
     - 38,556 um2, 51.8%

Cells alone fill only 30% of the core outside the macros. The rest goes to
the padding of the yield rules, the hold cells at the macro inputs, the
clock tree and the routing of the 512-bit row bus. Routed 6 started
placement at 51.5% (cells 8,028 um2) and ends at 54.9% with its repairs
(own target check). The outline is frozen with the RTL, and the limits hold
the die area to at most 47,627 um2, this bounding box.

The die area is the bounding box. The notch has no rows and no cells and is
covered by a routing blockage on M1 to M9, and the power grid stops at its
edges.

Placement
~~~~~~~~~

Units follow the data flow from the west edge to the south-east leg. The
sketch gives the outline as built (276.048 x 172.53 um) and the unit
positions in the placement of commit d49ad0d.

::

   y=172.5 +-------------------------------------------------------+
           | row   ingest,       level 2 and stage 2               |   notch: no rows, no cells,
           | pins  lanes 0 to 3,                                   |   blockage on M1 to M9
           |       FIFOs,                                          |
    y=96.3 |       arbiter,    +---------+------+---------+        |
    y=94.8 |       root,       | L3 MY   | ch.  | L3 R0   |        +-----------------------------------+
           |       level 1,    |         | st.3 |         |            | L5 | ch. | L5 | L5 | ch. | L5 |
    y=49.5 |       stages 0, 1 +---------+------+---------+  st. 4, 5  | MY |     | R0 | MY |     | R0 |
           | CSR, control,     | L4 R180 | ch.  | L4 MX   |            |    |     |    |    |     |    |
           | drain             |         |      |         |            |    |     |    |    |     |    |
       y=0 +-------------------+---------+------+---------+------------+----+-----+----+----+-----+----+
          x=0                x=58.0    x=91.3 x=115.6  x=148.8      x=179.5                     x=276.0
             south pins: csr_*, results_*, scan_*, clocks at x=152

- The row pins run along the west edge in tuple order with tuple 0 to the
  south. The ingest register and the four lanes sit beside them, each lane
  with its FIFO east of it.
- The arbiter, the root with stage 0, and level 1 with stage 1 sit east of
  the lanes at mid-height of the west part, so the boundary reaches every
  lane comparator in one cycle.
- The level 3 and level 4 pairs form a 2 x 2 block in the south-east corner
  of the west part, level 4 in the lower row and level 3 in the upper. Level
  5 fills the south-east leg with its two pairs, flush with its south and
  east edges.
- Level 2 and stage 2 sit north of the 2 x 2 block, across its width.
- Stage 3 and the word registers of levels 3 and 4 sit in the centre
  channel of the block, level 3 in its upper half and level 4 in its lower
  half.
- The unit that stages 4 and 5 share sits in the column between the block
  and the leg, where the clock pins enter. The level 5 word register sits at
  the west end of the leg, in and beside the channel of the west pair.
- CSR, query control and drain sit in the south-west, beside their pins.

Every fakeram has its pins on one edge (the west edge in R0), with read data
at the bottom, write data in the middle and address and controls at the top.
In each pair the west macro is mirrored so that both pin edges face a shared
channel between the two macros.

.. list-table::
   :header-rows: 1

   * - macros
     - west macro
     - east macro
     - effect
   * - level 3 pair (upper row)
     - MY
     - R0
     - read data at the bottom of the row, address at the top facing the
       root and level 1
   * - level 4 pair (lower row)
     - R180
     - MX
     - read data at the top of the row, where it meets the level 3 read data
       in the middle of the centre channel, address at the bottom
   * - level 5 pairs
     - MY
     - R0
     - read data at the south end, level with the level 4 read data, address
       near the top of the leg

Stage 1 drives the level 3 address from registers, which is why level 3
takes the upper row with its address pins facing north. Stage 2 takes the
level 3 read data in the centre channel and drives the level 4 address at
the bottom of the lower row. Stage 3 takes the level 4 read data in the same
channel and drives the level 5 addresses across the leg, which is the
longest macro address route, up to about 195 um. The unit of stages 4 and 5
takes the level 4 word register from the centre channel and the level 5 read
data from the leg.

Macros keep a halo of 2 um, and the two rows of the block and the two level
5 pairs stand 2.16 um apart. The centre channel is 24.3 um wide. Both read
ports meet there, so its 1,024 read nets leave a band about 27 um tall, and
the 1,056 macro inputs of levels 3 and 4 need room for about five hold
buffers each. At 24.3 um the channel offers about 1,450 vertical tracks on
M3, M5 and the free M7 tracks, where a channel of 14 um (about 845 tracks)
overflowed in global routing (Placement trials, runs 3 to 5). The two level 5
channels are 13.5 um wide, each carrying the 512 read and write nets and the
276 inputs of its pair.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
   * - west
     - ``rows_tdata``, ``rows_tkeep``, ``rows_tlast``, ``rows_tvalid``,
       ``rows_tready``
     - 579
     - M4
   * - south
     - ``results_*`` (131), ``csr_*`` (98), ``scan_*`` (33), resets (2)
     - 264
     - M5
   * - south
     - ``core_clk``, ``cfg_clk``
     - 2
     - M7, off the reserved tracks

The 579 row pins sit on every fifth M4 track (0.240 um), tuple 0 to the
south with its presence bits after its data and the handshake between
tuples 1 and 2, and take 139 um of the 172.5 um west edge, centred on it.
All 60 ``rows_tkeep`` bits other than bit 16t are ports without a load. The
south pins sit on every fourth M5 track (0.192 um) from x = 4 um to 55 um,
beside the CSR and drain logic. The clock pins enter on M7 at 0.55 W, on
free tracks between the reserved ones, 1.024 um apart.

Power grid
~~~~~~~~~~

- M1 and M2 followpins on the standard-cell rows.
- M5 vertical and M6 horizontal straps over the standard-cell area.
- M5 straps over the macros, landing on the macros' M4 supply pins and
  connected up to M6.
- M7 straps of minimum width (0.032 um) every 5.376 um, each on the middle
  free track between two reserved tracks, so that the M7 shapes and the V6
  and V7 cuts between M6 and M8 stay off the reserved tracks.
- An M8 horizontal and M9 vertical mesh, with the block's VDD and VSS pins on
  M9. Positions and widths are in the integration notes, Power grid.

Static IR drop is at most 3% of the supply on each rail, with 3 mW for each
``fakeram7_64x256`` and 4 mW for each ``fakeram_256x128`` (28 mW for the
eight). The level 5 macros in the leg draw the most. The design is flat, so
no share of the 3% goes to a lower level. It is measured from ideal supplies
at the M9 pins, and the chip's own drop to those pins adds to it. Strap
widths and pitches started from the kit's values and were set from the
static IR analysis of the first placement, with the activity of the workload
run. The drop measured on routed 8 is in the integration notes, Power and IR
drop.

Physical rules
~~~~~~~~~~~~~~

- Signals use M1 to M7, and M8 and M9 carry only power.
- Clock trunks route only on M6 and M7 apart from via stacks and pin stubs.
  The detailed router has no layer range for a net and moves routed wires,
  so the trunks are routed first and alone, with M2 to M5 obstructed
  outside windows of 0.5 um around their pins. The trunks that still leave
  M6 and M7 are routed again in later passes, a few apart at a time, with
  only their own pins' windows open and every other trunk held as fixed
  special wiring, and the main detailed routing holds every trunk the same
  way (run records *Clock trunks and scan order* and *Clock trunks in
  passes, held through the main routing*). After the passes, a DRC check
  of the trunks' database marks one trunk of each pair of trunks in
  violation of each other for one more pass, since no pass sees a
  violation against a held trunk. The routings after the post-route repair
  hold the trunks the same way. The router reports no
  violation between a held trunk and another net, so after the main
  routing and after the last repair routing a clearance step checks the
  database with the trunks as routed nets (``drt::check_drc``) and routes
  the other nets' wires out of each marker's box with every trunk held, in
  rounds until the check finds none; of two trunks that meet, the one with
  fewer pins is routed freely there (run record *Clock trunk clearance with
  the trunks held*). On routed 12 the rule report counts no trunk segment
  off M6 and M7 beyond the 1 um pin allowance (820 trunk nets, 9,777
  segments; run record *Routed 12: one invocation from an empty build
  folder*).
- Scan flip-flops and cells with four or more inputs get one site of
  placement padding on each side. The masters are found by a query of the
  libraries.
- Every fourth vertical M7 track, at x = 0.016 + 0.256k um from the die
  origin, carries no shape of the block. Routing obstructions cover these
  tracks before global routing.
- SLVT is at most 32% of cells and LVT is free. Synthesis maps to LVT only,
  and timing repair swaps cells on failing paths to SLVT; the placement of
  d49ad0d had 0.9% SLVT cells and its clock tree stage 4.8%, routed 6 has
  2.3% (1,544 of 67,852 cells counted by the own target check), routed 7
  2.4% (1,493 of 62,880) and routed 8 2.2% (1,411 of 62,871). From the
  repair of fc43a2b on, the threshold swaps after routing may also give a
  scan flip-flop its SLVT view (``SDFHx1_ASAP7_75t_SL``), which keeps its
  pins and outline, and from dcd6fc7 on a scan flip-flop that still misses
  the repair's setup margin after the swaps takes that view as the capture
  register. Routed 10 has 2.3% (1,462 of 62,889), routed 12 2.3% (1,471 of 62,906).

Timing budget
-------------

The design is flat, so ``kayes_topn`` is the only sign-off level and flat
timing across a hierarchy does not apply.

Budgets are at SS, 0.63 V, 100 C. The core period less 28 ps of setup
uncertainty leaves 909.5 ps. Cells and wires carry 5% OCV. The macro
clock-to-output (218 ps) and setup (50 ps) carry 10% for their typical-only
views, 240 ps and 55 ps. Scan flip-flops (LVT) give about 70 ps
clock-to-output and 25 ps setup, buffered wire about 0.78 ps/um, and the
clock gates about 40 ps of enable setup with their clock 25 ps ahead of the
flip-flops they drive. We allow 20 ps of clock spread.

.. list-table::
   :header-rows: 1

   * - path
     - parts (ps)
     - total (ps)
     - limit (ps)
   * - stages 2 and 3, macro read to the macro address of the next level
       over up to 195 um (estimate)
     - macro 240, stored position ORed with the forwarded position 40,
       position encode 20, address mux 40, wire 150, macro setup 55, OCV 13,
       spread 20
     - about 580
     - 909.5
   * - stages 2 to 4, macro read to the decision registers (estimate)
     - macro 240, select by the stored position copies and OR with the
       forwarded child 160, 114-bit compare with its wire and buffers 380,
       order bits and smallest position 40, setup 25, spread 20
     - about 865
     - 909.5
   * - stage 1, level 1 flip-flops and the registered smallest child to the
       stage 1 decision registers over about 80 um
     - clock-to-output 70, sibling select by node position 85, buffer 35,
       compare 300, order bits and smallest position 40, wire 60, setup 25,
       OCV 31, spread 20
     - about 670
     - 909.5
   * - root register to FIFO entry gate over up to 170 um
     - clock-to-output 70, wire 130, 64-bit compare 200, survive 30, write
       enable 60, gate setup 40, OCV 27, spread 20, early gate clock 25
     - about 600
     - 909.5
   * - ``rows_*`` inputs to the ingest register and its gate
     - input delay 375, buffer and wire 40, valid and credit 25, gate setup
       40, early gate clock 25, OCV 4
     - about 510
     - 909.5
   * - ``rows_tready`` output
     - clock-to-output 70, reset gating 30, buffer and wire 40, OCV 7,
       output delay 375
     - about 520
     - 909.5
   * - ``results_*`` outputs
     - clock-to-output 70, reset gating 30, buffer and wire 40, OCV 7,
       output delay 420
     - about 570
     - 909.5
   * - ``results_tready`` to the output buffer and pop issue
     - input delay 420, buffer 40, buffer control 150, gate setup 40, early
       gate clock 25, OCV 12
     - about 690
     - 909.5
   * - ``csr_*`` inputs and outputs against ``cfg_clk``
     - 940 external, up to 265 inside
     - about 1,210
     - 1,819
   * - ``cfg_clk`` register to ``core_clk`` register
     - clock-to-output 70, wire 155, logic 100, setup 25, OCV 14, spread 20
     - about 390
     - 909.5
   * - ``core_clk`` register to ``cfg_clk`` register (status, counters)
     - clock-to-output 70, wire 155, read mux 120, setup 25, OCV 15, spread
       20
     - about 410
     - 881.5
   * - core ``rst_n`` to every control flip-flop
     - clock-to-output 70, buffer tree 250, reset mux 40, setup 25, OCV 16,
       spread 20
     - about 420
     - 909.5

The port budgets leave 534.5 ps inside the block for ``rows_*``, 489.5 ps for
``results_*`` and 879 ps for ``csr_*``. Reaching the level 5 address pins
straight from a four-way compare came to 970 to 990 ps in LVT. The stored
order bits and position copies take the compare off the address paths and
the decode off the read paths, and the macro orientation puts each read port
beside the stage that takes it. The select and compare parts of the row from
the macro read to the decision registers are the heap-alone placement
figures of Heap timing, Results, and carry their OCV. The macro rows are
estimates because the fakeram views are typical-only.

In the placement of commit d49ad0d the worst heap path ran from the
decision register of stages 4 and 5 through the level 4 forwarded child into
the stage 3 compare, 4.0 ps over the limit with ideal clocks. Its forward
select took 365 ps to reach the compare and the compare 420 ps (Placement of
commit d49ad0d).

At FF the macros need 50 ps of hold (55 ps derated) against a flip-flop
clock-to-output of 38 to 47 ps. With the macros clocked with the registers,
every driven macro input would need a delay cell: 1,608 inputs (the write
data, address, write enable and chip enable of the eight macros), an
estimate on the same views. The early macro clock (Clocking) covers most of
that hold.

Reset ports are asynchronous. Their assertion paths through the synchronizer
cells to the gated ports are not timed against a clock, and the release is
timed from the synchronizer outputs. This is the only exception on the reset
ports, and it is written in the constraints with that reason.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - derivation or margin
   * - heap entries in flip-flops
     - 21
     - 1 + 4 + 16
   * - SRAM words used, levels 3, 4, 5
     - 16, 64, 171
     - 64 / 4, 256 / 4, (1,024 - 341) / 4 rounded up
   * - macro bits
     - 196,608
     - 4 x 64 x 256 + 4 x 256 x 128, of which 128,512 are in the 251 words
       that can hold rows
   * - pins
     - 579 west, 266 south
     - 512 + 64 + 3 west, 131 + 98 + 33 + 2 + 2 clocks south
   * - locator
     - 48 bits
     - 2^48 rows at four per cycle last 18 hours
   * - INSERTS
     - 32 bits, wraps
     - wraps after 8 s of inserts in every slot
   * - clear
     - 256 cycles
     - the level 5 macros, one word per cycle
   * - drain of N = 1,024
     - 2,048 cycles
     - one pop per slot
   * - boundary latency
     - 11 cycles (4 or 5 for a lone survivor)
     - 3 cycles over the goal of 8
   * - drain interval
     - 2 cycles
     - equal to the goal by construction
   * - ingest, one survivor per 4 cycles
     - worst 99.985% at depth 6
     - goal 99.902%, at most 3 of the 19 beats a window may lose
   * - synthesized cells
     - 56,621
     - the planned size at ``FIFO_DEPTH`` 6 (Planned size), under the
       ceiling of 100,000
   * - flip-flops
     - 9,174
     - 9,170 scan flip-flops in 16 chains and the 4 synchronizer cells, in
       the final database of routed 8. The heap holds 5,054 (Planned size)
       and the FIFO entries 2,688 (4 x 6 x 112).
   * - non-scan flip-flops
     - 4
     - two synchronizer cells per domain

Known weaknesses
----------------

The RTL changed at da77333 (Ingest credit, Resets). Routed 13 (da77333,
flow of e80d358) is its layout: ``signoff run`` passed every check but
``goals`` (the boundary target), and every own check passed. Routed 12
(68ba530, RTL of d0728ce, before that change) is the last layout that
passed the whole sign-off. Routed 8 (fc43a2b) is release 1.0. The first
four items concern the RTL of da77333, the next two routed 13, and the
rest were read on routed 12 or routed 8, each naming its layout.

- The boundary target is missed for the last of several survivors in one
  beat (Boundary latency).
- ``core_rst_n`` reaches the query state and RESULTS through the row and
  result handshakes between edges, and the register side reads both in
  place, so a read whose address is accepted in the core cycle after the
  fall can return either outcome of a transfer that the fall cut. Both
  registers are cleared two or three edges later. Taking the handshakes
  inside from ``rst_n`` alone would let the block take a transfer that
  its port refused, so this is left as it is.
- The top-level bench runs at ``FIFO_DEPTH`` 2 (``make depth``) and 6.
  Depths 3, 4, 5, 7 and 8 run only in the credit model. At depth 2 only
  the depth test runs, because three checks of other tests expect
  ``rows_tready`` to stay high with empty lanes or after a beat
  (``manual_beat``, ``lone_survivor_stream`` and the ready check of the
  reset port test), which the credit does not give at depth 2. The last of
  them does not wait for the lanes to empty, and holds at depth 6 because
  the counts stay within the credit there.
- The apply-cycle probe (``make apply``) forms the pulse register inputs
  from the names and expressions of ``csr_regs``, so a change there must
  be carried into the bench.
- Setup is met by 3.6 ps at SS on routed 13, below the post-route
  repair's margin of 5 ps, on the input paths from ``results_tready`` to
  ``drain/spare_entry[*]`` (worst ``drain/spare_entry[103]``); routed 12
  met them by 1.3 ps through ``drain/place10698`` (``BUFx10``, 112
  loads). Splitting that fan-out is the likely cause fix and is not made.
  ``make clock-delays`` on routed 13 reports no clock delay buffer.
- Slew at SS is 0.6 ps under its limit of 320 ps at one pin on routed 13
  (``heap/_16155_/B1``, 319.4 ps); at TT and FF the worst is a scan enable
  pin (297.2 and 313.6 ps). Hold at FF is met by 5.0 ps, at the repair's
  margin.
- The clearance rests on ``drt::check_drc``, the router's own checks, with
  the trunks as routed nets; sign-off's routing check agreed with it on
  routed 10 (488 violations there, 490 markers between trunks and other
  nets in the check of its main routing). The check also reports about
  1,070 markers that name no trunk and 34 on one trunk alone, which
  sign-off's routing check does not report; the clearance leaves them.
  A whole-die check takes about 2 min at 12 threads and the clearance's
  sessions reach 38.6 GB at most, so the flow needs a machine of about 48
  GB.
- The post-route threshold swaps hold do-not-touch every cell whose
  master is barred (``*x1p*_ASAP7*``, ``*xp*_ASAP7*``): 2,363 and 2,417
  cells in the two passes of routed 12, hold buffers ``HB*xp67`` among
  them, which keep their threshold. Without the hold, the resizer takes a
  cell of another family as a threshold twin (``BUFx4_ASAP7_75t_SL`` for
  ``HB4xp67_ASAP7_75t_L``: the same function, pins, outline and area, and
  the kit's Liberty gives no ``cell_footprint``), and the flow's check
  after the swaps stops the build (FLW-0747, routed 11's first attempt).

The items below were read on routed 8 (flow of fc43a2b), from its sign-off
run unless stated.

- Setup is met by 5.1 ps at SS (``heap/u_level3/outcome_descend[0]`` to
  ``heap/take_child1[1]``), the margin that the post-route repair keeps.
  Routed 7 missed by 6.4 ps on ``heap/level3_take_child[0]`` and ``[2]``,
  whose paths in and out were both short, so a clock delay could not close
  them. The threshold swaps after routing now may give a scan flip-flop
  its SLVT view, which has a shorter clock-to-output and setup time; 59
  flip-flops of the heap's decision and entry registers have it in routed
  8, and the second repair pass needed no clock delay for setup (six on
  routed 7). No ``setup_clock_delay_*`` buffer is in routed 8.
- Hold is met by 5.1 ps at FF and 5.4 ps at SS, the repair's margin, on
  paths from a level 3 address register and from a level 5 macro output.
- Port skew is met with one buffer: the first repair pass finds the
  registers on port paths by their paths and measures their latency at SS
  against the mean, and delays the clock of each that leads the mean by
  more than three quarters of the limit. In routed 8 that is
  ``heap/u_level4/node[3].stored[21]``, the end of scan chain 11
  (``port_clock_delay_016262``, 51.2 ps ahead before it), which is then
  29.6 ps ahead at SS against a limit of 46.9 ps. With the delay, the paths into it
  keep +103.7 ps of setup (from ``heap/clear_busy``) and +13.1 ps of hold
  (the scan link from ``node[3].stored[24]``), and the paths out of it
  +174.3 ps of setup (to level 5 ``outcome_entry_first``) and +47.5 ps of
  hold (to ``scan_out[11]``). These four figures are from the flow's
  timer on routed 8 with sign-off's SS and FF parasitics, the worst of the
  two corners. On the clearance trial the same buffer, read by ``make
  clock-delays`` with sign-off's parasitics in the functional mode: into
  the register +84.0 ps of setup at SS (from ``heap/clear_busy``) and
  +13.3 ps of hold at FF (the scan link from ``node[3].stored[24]``); out
  of it +177.2 ps of setup at SS (to level 5 ``outcome_entry_first``) and
  +45.9 ps of hold at FF (to ``scan_out[11]``); on repair trial 3, +84.2,
  +13.3, +177.0 and +45.9 ps. On routed 12 (``make clock-delays`` in its
  ``make signoff``): +97.4 ps of setup into it at SS, +12.8 ps of hold
  into it at FF, +174.7 ps of setup out of it at SS and +46.1 ps of hold
  out of it at FF; port skew 30.1 ps at SS.
- Slew is met by 2.0 ps at SS (``heap/u_level3/bank[0].wide.u_sram/place10559/A`` at 318.0 ps). The
  slew step of the second repair pass acts only on nets over the limit, so
  pins just under it keep no margin. Its new buffers are timed with no wire
  until routed, and the nets that feed them keep their old extracted wire
  until then (run record Slew repair on the extracted wires).
- The macros are clocked about 120 to 145 ps ahead of the registers, not the
  80 ps asked, because the leaf balancing after the chains raises the
  registers' mean (Clocking).
- The clock tree stage adds 2,363 hold buffers, most on the scan links
  between clock leaves that remain after the regrouping (1,909 links).
- Four mutants survive within the sign-off bars. Each changes one locator
  bit of a heap entry: bit 38 in a stage 3 sibling compare
  (``heap_compare``), and bits 23, 24 and 33 in the level 1 select of
  ``heap_pipeline``. Every locator is 0 or a row's count from START, so
  these bits stay 0 until a query has seen 2^23 present rows, which no
  bench within the 40 s budget reaches by streaming. ``make preload``
  builds the top-level bench on the RTL with PRELOAD defined and plays
  cases from the reference model that set ROWS and INSERTS inside the
  design in SCAN, before the first beat: locators across bits 23, 24, 32,
  33 and 38 with equal keys, ROWS across its wrap at 2^48 and INSERTS
  across its wrap at 2^32. On signoff's own mutant model this run catches
  all four mutants, on the draw of d0728ce and on that of da77333, where
  they are 29, 95, 102 and 103 (a build of the preload bench on the
  mutant model of ``make mutants`` at 8fe21b8). It is not a ``signoff`` run, because the sign-off bench
  may not reach inside the design and the gate-level and mutant simulations
  keep no RTL names, so the four still count as survivors there, and the
  preload cases do not run on the netlists.
- With a full heap after ROWS wraps at 2^48, a row whose key equals the
  root's is dropped by the lane's strict key test, although its smaller
  locator would win, so the strict test is exact only below 2^48 rows. The
  wrap cases keep equal keys to a heap that never fills.
- The flow SDC times ``scan_en`` against the functional clock, so the clock
  gates' test enables miss setup there (-6 ps after the tree, -24 ps in
  the second post-route repair pass of routed 8). Sign-off
  holds ``scan_en`` by case analysis in both modes and does not time them.
- A flow stage restarts when its own scripts, the SDC or the RTL change. A
  change of OpenROAD-flow-scripts or of the kit is not seen, and needs
  ``make flow-clean``.
- The synthesized netlist is 13% over the first-cut estimate of 50,000
  cells (2.8% as the size check counts), because the heap is about twice
  its estimate (Planned size).
- Every figure that rests on the fakeram views is an estimate, since the
  views are abstract and typical-only: the slack of paths through the
  macros, their hold cells, the block power and the static IR drop. The
  integration notes list them.
- The power figure leaves out glitch power, because the activity comes from
  a simulation without cell delays.
