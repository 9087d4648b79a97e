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

The block is built flat on ASAP7 at 1,066.7 MHz (937.5 ps). It holds about
50,000 cells and eight fakeram macros. The chip carries eight copies, one for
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

The RTL has one module per file. Cell counts are first-cut estimates that
the first synthesis replaces.

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - est. cells
   * - ``row_ingest``
     - input register on the west edge, tkeep decode, locator counter,
       registered ``rows_tready``
     - 3,000
   * - ``predicate_lane`` (4)
     - two 32-bit range tests and the boundary test, written straight into
       the lane's FIFO
     - 4 x 700
   * - ``lane_fifo`` (4)
     - flip-flop FIFO of ``FIFO_DEPTH`` entries of 112 bits, one clock gate
       per entry
     - 4 x 2,300
   * - ``insert_arbiter``
     - one pop per issue slot from the fullest FIFO, round-robin among
       equal counts, heap input register, pop requests from the drain
     - 600
   * - ``heap_pipeline``, ``heap_stage``
     - six level stages, flip-flop levels 0 to 2, write-forward registers of
       levels 3 to 5, clear sequencer, slot toggle
     - 22,000
   * - ``sram_64x256``, ``sram_256x128``
     - wrappers of ``fakeram7_64x256`` (levels 3 and 4) and
       ``fakeram_256x128`` (level 5)
     - macros
   * - ``result_drain``
     - pop issue, two-entry output buffer, ``results_tlast``, result counter
     - 2,500
   * - ``query_control``
     - query states, copies of TOP_N and the bounds, flags, START and ABORT
       from the register side
     - 1,500
   * - ``csr_regs``
     - AXI4-Lite slave on ``cfg_clk``, register map, START and ABORT
       pulses, sampled core reset
     - 4,000
   * - ``reset_sync``, ``clock_gate``
     - wrappers of the synchronizer flip-flops and the clock gate of the kit
     - small

Heap
----

Levels and words
~~~~~~~~~~~~~~~~

Level l holds 4^l nodes. The four children of node j at level l are word j
of level l+1, so one read returns all four siblings. Levels 0 to 2 are
flip-flops, levels 3 to 5 are SRAM. With N at most 1,024 the heap uses heap
indices 0 to 1,023, which ends part-way through level 5.

.. list-table::
   :header-rows: 1

   * - level
     - storage
     - heap indices
     - words used
     - words available
   * - 0
     - flip-flops
     - 0
     - 1 entry
     - 1 entry
   * - 1
     - flip-flops
     - 1 to 4
     - 1
     - 1
   * - 2
     - flip-flops
     - 5 to 20
     - 4
     - 4
   * - 3
     - two ``fakeram7_64x256``
     - 21 to 84
     - 16
     - 64
   * - 4
     - two ``fakeram7_64x256``
     - 85 to 340
     - 64
     - 64
   * - 5
     - four ``fakeram_256x128``
     - 341 to 1,023
     - 171
     - 256

A word holds entry j in bits 114j+113 to 114j and six order bits in bits
461:456, 462 bits in all. The macros take it in the low 462 bits of their
512, and the top 50 bits are written 0. At level 5 an entry can straddle two
macros, which costs nothing because every read and write covers the whole
word. Flip-flop words (level 1 and the four words of level 2) carry the same
462 bits.

The order bits record the pairwise order of the four entries. Bit b(i,j),
for the pairs (0,1), (0,2), (0,3), (1,2), (1,3) and (2,3) from bit 456
upwards, is 1 when entry i sorts before entry j. Equal entries (EMPTY or
DRAINED) keep the order they had, and a new value sorts after a sibling equal
to it. The smallest child follows from the bits alone:

.. list-table::
   :header-rows: 1

   * - smallest child
     - when
   * - 0
     - b(0,1), b(0,2) and b(0,3)
   * - 1
     - not position 0, b(1,2) and b(1,3)
   * - 2
     - not positions 0 or 1, and b(2,3)
   * - 3
     - otherwise

A stage therefore selects its smallest child with a 4:1 mux driven by the
order bits and compares only that child with the entry it carries. No stage
needs a four-way compare on the macro output.

Operations
~~~~~~~~~~

Every operation replaces the root and sifts down. An insert carries a ROW
entry, a pop carries DRAINED. At stage l the operation sits at one node of
level l with its entry E, and reads the children word of that node. If E is
not greater than the smallest child C, or l is 5, the stage writes E to its
node and the operation ends. Otherwise it writes C to its node and carries E
down to C's position. Only the chosen position of a word changes, so the new
order bits come from comparing the new value with its three siblings. Both
candidates (E and C) are compared with the siblings in parallel with the
compare of E with C, and the decision then selects one set of order bits.

At stage 0 an insert whose entry does not beat the root is discarded and
writes nothing. A pop returns the root's value in the cycle in which it runs
stage 0. A ROW entry never moves into a DRAINED position, so the heap always
holds exactly N live positions.

Schedule
~~~~~~~~

Issue slots are every second cycle on a fixed phase, set by a toggle
register that ``rst_n`` clears. An operation may start only in a slot, and
one started in cycle t runs stage l in cycle t+l.

The arbiter loads the heap input register at the end of the cycle before
each slot, from the FIFO with the highest registered count in that cycle. A
row written into a FIFO at the end of a cycle can therefore be taken at the
end of the next. In DRAIN the arbiter loads the pops that the drain requests
instead.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - reads
     - writes
   * - 0
     - t
     - level 1 word (flip-flops)
     - root, at the end of t
   * - 1
     - t+1
     - level 2 word (flip-flops), drives the level 3 address
     - level 1, at the end of t+1
   * - 2
     - t+2
     - level 3 word read at the edge ending t+1, drives the level 4 address
     - level 2, at the end of t+2
   * - 3
     - t+3
     - level 4 word read at the edge ending t+2, drives the level 5 address
     - level 3, at the edge ending t+4
   * - 4
     - t+4
     - level 5 word read at the edge ending t+3
     - level 4, at the edge ending t+5
   * - 5
     - t+5
     - nothing
     - level 5, at the edge ending t+6

The next address is the node index followed by the smallest child's
position, and both are known as soon as the order bits are read. The read of
the level below is therefore issued for every operation in flight, and its
data is ignored if the operation has already ended. The compare of E with C
only decides what is written.

Because operations start two cycles apart, the reads of SRAM level L fall on
edges of one parity (t+L-2) and its writes on the other (t+L+1). The
single-port macros never see a read and a write on one edge.

The operation issued two cycles later reads level L at the edge ending
t+L, one edge before the operation ahead writes it. Each SRAM level
therefore has one write-forward register (word address, word, valid), which
is also the register that drives the macro write. The stage that reads the
level substitutes it when the addresses match. A write is always a whole
word. Its three unchanged entries come from the operation's own earlier
read, already merged with the forward register, and no other operation
writes that level in between. An operation that ended early leaves the
forward register of the levels below invalid, so one register per level is
enough. Flip-flop levels are written at the end of the deciding cycle and the
operation behind reads them a cycle later, so they need no forwarding.

Each write-forward register sits with the stage logic that decides it. Its
paths to the macro and to the forward mux of the stage above have a whole
cycle, so the distance between two macro levels falls on those paths and not
on the deciding path.

Clear and the N limit
~~~~~~~~~~~~~~~~~~~~~

In CLEAR the clear sequencer writes every flip-flop entry and every SRAM word
in 256 cycles, all levels in parallel and with ``rows_tready`` low. An entry
whose heap index is below N is written EMPTY, every other entry DRAINED. The
heap index of position p in word w of level l is offset(l) + 4w + p, with
offsets 0, 1, 5, 21, 85 and 341. Within any word the EMPTY positions come
first, so every cleared word has all six order bits set.

The N limit lives in the data. No stage compares indices, and a DRAINED
position is never taken by a row. No reads run during the clear, so the
macros may be written on every edge.

The drain issues exactly N pops. With K rows kept (the smaller of N and the
number of survivors), the first N - K pops return EMPTY and are not sent. The
last pop returns the best row, and its result carries ``results_tlast``. With
no survivor nothing is sent.

Ingest credit
-------------

``rows_tready`` is a register output. In SCAN it is set for cycle n+1 when
every lane's registered occupancy k in cycle n satisfies k + 3 <=
``FIFO_DEPTH``. Three beats can still reach a lane after k was sampled:

- the beat in the ingest register in cycle n, written into the lane at the
  end of n;
- the beat accepted in cycle n, written at the end of n+1;
- the beat accepted in cycle n+1 under the new ``rows_tready``, written at
  the end of n+2.

Without a pop the lane then holds k + 3 rows at most, so no FIFO is ever
written while full. A rule of k + 2, which counts only the beat in the
ingest register and the beat being accepted, misses the third and loses
rows.

The credit model (``model/credit_model.py``) is a cycle model of this loop.
``rows_tvalid`` is always high, each of the four tuples of an accepted beat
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
held, and the beat accepted in cycle 5 reached a full lane 3. With k + 3 and
every row surviving, no row is lost at any depth from 4 to 8.

With random survivors the model runs 2,000 windows of 20,000 cycles for each
depth, after 400 cycles from empty, and reports the worst and the mean share
of cycles that accept a beat. The goal of 68.2 GB/s is 99.902% of one beat
per 937.5 ps, so a window of 20,000 cycles may lose at most 19 beats. No run
overflowed a FIFO. The figures below are from ``python3
model/credit_model.py`` with its default windows and seed.

.. list-table::
   :header-rows: 1

   * - survivors
     - depth
     - worst share (%)
     - mean share (%)
     - worst (GB/s)
     - mean (GB/s)
   * - one per 4 cycles
     - 4
     - 97.235
     - 97.767
     - 66.38
     - 66.74
   * - one per 4 cycles
     - 5
     - 99.845
     - 99.935
     - 68.16
     - 68.22
   * - one per 4 cycles
     - 6
     - 99.975
     - 99.999
     - 68.25
     - 68.27
   * - one per 4 cycles
     - 7
     - 99.990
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
     - 4
     - 86.735
     - 88.090
     - 59.21
     - 60.14
   * - one per 2.2 cycles
     - 5
     - 95.210
     - 96.380
     - 65.00
     - 65.80
   * - one per 2.2 cycles
     - 6
     - 97.630
     - 98.681
     - 66.65
     - 67.37
   * - one per 2.2 cycles
     - 7
     - 98.485
     - 99.482
     - 67.23
     - 67.91
   * - one per 2.2 cycles
     - 8
     - 99.205
     - 99.786
     - 67.72
     - 68.12

Depths 6, 7 and 8 meet the goal in the worst window. Depth 5 meets it on
average but not in every window, so it is ruled out. The load of one
survivor per 2.2 cycles has no goal.

``FIFO_DEPTH`` is a parameter of ``kayes_topn`` (accepted range 2 to 8). It
is set at the first synthesis to the depth nearest 50,000 synthesized cells
among those that meet the ingest figure, that is among 6, 7 and 8. The cell
count is that of the synthesized netlist as the size check counts it. Hold
and repair buffers are reported separately, because the macro inputs alone
need about one hold cell each at FF.

At the first synthesis the design came to 58,982 cells at depth 5, 59,994
at depth 6 and 61,542 at depth 8, about 600 cells for each entry of a lane.
Every depth that meets the ingest figure lies above 50,000, and the nearest
of them is 6, so ``FIFO_DEPTH`` is 6. The heap alone took about twice its
estimate, which is why the whole design is some 20% over 50,000 cells.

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
   The largest number of cycles from a lone survivor's acceptance on
   ``rows_*`` to the first cycle in which the lanes compare against a root
   that its own stage 0 wrote, over both slot phases. Goal: at most 8.

``FIGURE drain_interval_cycles X``
   The largest number of cycles between consecutive results accepted with
   ``results_tready`` held high. Goal: at most 2.

The testbench also prints two figures without a goal.
``FIGURE dense_ingest_gbps X`` is the ingest figure with probability 1/8.8
per tuple (one survivor per 2.2 cycles). ``FIGURE burst_boundary_cycles X``
is the boundary figure for the last of four survivors in one beat. They have
names of their own because sign-off takes the largest ``boundary_cycles``
over all runs.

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
(x = 143 um), close to the inner corner of the L, so the trunk reaches the
west part and the south-east leg alike. The trees are built for the sign-off
limit of 60 ps slew at the register clock pins at the typical corner.

Clock gates are ``clock_gate`` instances of ``ICGx1_ASAP7_75t_R`` with
``scan_en`` on the test enable. They gate each FIFO entry, the heap flip-flop
levels, the SRAM write registers, the register bank and the ingest register.
The enable of a gate whose flip-flops have a reset includes ``!rst_n``, so
the reset reaches them while the gate would otherwise be closed.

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
cells of each domain have asynchronous pins. Because both edges of ``rst_n``
fall on clock edges, a reset of one domain changes registers that the other
domain samples only at the edges at which it samples them anyway, and every
crossing stays a timed path. A reset that asserted asynchronously inside the
logic could change the START pulse register between edges and present a
false write to the core.

The reset covers control state (query state, FIFO counts and pointers, the
ingest valid bit, stage valid bits, the slot toggle, forward-register valid
bits, the clear sequencer, the output buffer, counters and flags) and every
CSR register. Data registers (FIFO entries, heap entries, SRAM write data)
and the macros have no reset. The clear at START rewrites the heap.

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
core sees either a whole pulse or none. The query in progress keeps running
on the copies made at START.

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
- pipelines, because each stage, the ingest register, the FIFOs and the
  forward registers are emptied by clearing their valid bits or counts, and
  an SRAM write either happens at an edge or does not;
- handshakes, because the ports are gated from the fall, and the partner on
  each interface is reset with the same port (see the integration notes).

When both ports fall together, 4 ``cfg_clk`` cycles are 8 ``core_clk``
cycles, which covers the core's 4. A longer reset has the same outcome.

Scan
----

The design has full scan with 16 chains of about equal length (about 530
flip-flops each), stitched by placement after global placement. The four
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
The area is set for a starting utilization of 52% over the L, counting cells
and macros.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - flip-flops, about 8,500 at 0.36 um2 (SDFHx1)
     - 3,060 um2
   * - other cells, about 41,500 at 0.075 um2
     - 3,110 um2
   * - macros, 4 x 33.25 x 46.8 um plus 4 x 16.72 x 84.0 um
     - 11,842 um2
   * - total
     - 18,010 um2
   * - L area at 52%
     - 34,640 um2
   * - bounding box (L / 0.82)
     - 42,250 um2
   * - H, rounded to 602 rows of 0.27 um
     - 162.54 um
   * - W = 1.6H (4,816 sites of 0.054 um)
     - 260.064 um
   * - notch, 0.4W x 0.45H on the site and row grid
     - 104.004 x 73.17 um
   * - west part, full height
     - 156.06 x 162.54 um
   * - south-east leg
     - 104.004 x 89.37 um
   * - L area, utilization
     - 34,660 um2, 52.0%

Cells alone fill only 27% of the area outside the macros. The rest goes to
the padding of the yield rules, the hold cells at the macro inputs and the
routing of the 512-bit row bus. The outline is recomputed from the first
synthesis, and it joins the locked targets at RTL freeze.

The die area is the bounding box. The notch has no rows and no cells and is
covered by a routing blockage on M1 to M9, and the power grid stops at its
edges.

Placement
~~~~~~~~~

Units follow the data flow from the west edge to the south-east leg.

::

   y=162.5 +-----------------------------------+
           | row   ingest, lanes 0 to 3,       |
           | pins  FIFOs, root, level 1,       |   notch: no rows, no cells,
           |       arbiter, query control      |   blockage on M1 to M9
    y=99.6 |           +-----------------------+
           |           | L4  | ch.  | L4       |
           |           |     | st.3 |          |
    y=89.4 |           |     |      |          +------------------------------+
           | CSR       |     | st.2 |          | L5 | ch. | L5 | L5 | ch. | L5 |
           | drain     | L3  | ch.  | L3       |    | st. |    |    | st. |    |
           | level 2   |     |      |          |    | 4,5 |    |    | 4,5 |    |
       y=0 +-----------+-----------------------+------------------------------+
          x=0        x=71.5                  x=156.1                      x=260.1
             south pins: csr_*, results_*, scan_*, clocks at x=143

- The row pins fill the west edge above the south-west block, in tuple order
  with tuple 0 to the south. The ingest register is the first logic on the
  edge, and each lane sits beside its own 128 pins with its FIFO east of it.
- The root, level 1 and the arbiter sit east of the lanes, in the middle of
  their span, so the boundary reaches every lane comparator in one cycle.
- Level 2 sits beside the level 3 macros, on the west side of the 2 x 2
  macro block.
- The level 3 and level 4 pairs form a 2 x 2 block in the south-east corner
  of the west part, level 3 in the south row. Level 5 fills the south-east
  leg with its two pairs.
- CSR and drain sit in the south-west, beside their pins.

Every fakeram has its pins on one edge (the west edge in R0), with read data
at the bottom, write data in the middle and address and controls at the top.
In each pair the west macro is mirrored so that both pin edges face a shared
channel between the two macros, and the stage logic sits in that channel.

.. list-table::
   :header-rows: 1

   * - macros
     - west macro
     - east macro
     - effect
   * - level 3 pair (south row)
     - R180
     - MX
     - read data at the top of the row, beside the level 4 address
   * - level 4 pair (north row)
     - R180
     - MX
     - address at the bottom beside the level 3 read data, read data at the
       top beside the level 5 address
   * - level 5 pairs
     - MY
     - R0
     - address near the top of the leg, at the height of the level 4 read
       data

Stage 2 reads the level 3 read data and drives the level 4 address in one
channel. Stage 3 reads the level 4 read data at the north end of that channel
and drives the level 5 addresses across the leg, which is the longest macro
address route, up to about 130 um. Stages 4 and 5 sit in the level 5
channels. Macros keep a halo of 2 um. The level 3 and 4 channel starts at
14 um, from about 450 um2 of stage cells at 50% density over the 93.6 um
height of the block, plus the two halos. The two level 5 channels start at
12 um, which is what the 104 um of the leg leaves beside four macros of
16.72 um. All channels are sized at first synthesis from each stage's cell
area, its macro pin count and its hold cells.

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
     - M4, M6
   * - south
     - ``results_*`` (131), ``csr_*`` (98), ``scan_*`` (33), resets (2)
     - 264
     - M5
   * - south
     - ``core_clk``, ``cfg_clk``
     - 2
     - M7, off the reserved tracks

The 579 row pins take about 68 um of the west edge. On every third track of
M4 (0.144 um) and M6 (0.192 um) that edge holds about 820 pins, so the row
pins use 70% of it. All 60 ``rows_tkeep`` bits other than bit 16t are ports
without a load. The south pins sit near their units, results and CSR in the
south-west and scan pins spread along the edge.

Power grid
~~~~~~~~~~

- M1 and M2 followpins on the standard-cell rows.
- M5 vertical and M6 horizontal straps over the standard-cell area.
- M5 straps over the macros, landing on the macros' M4 supply pins and
  connected up to M6.
- An M8 horizontal and M9 vertical mesh, with the block's VDD and VSS pins on
  M9.
- The M7 landings and the V6 and V7 vias between M6 and M8 sit between the
  reserved M7 tracks.

Static IR drop is at most 3% of the supply on each rail, with 3 mW for each
``fakeram7_64x256`` and 4 mW for each ``fakeram_256x128`` (28 mW for the
eight). The level 5 macros in the leg draw the most. The design is flat, so
the whole 3% is this block's from its M9 pins. Strap widths and pitches start
from the kit's values and are set from the static IR analysis of the first
placement, with the activity of the workload run.

Physical rules
~~~~~~~~~~~~~~

- Signals use M1 to M7, and M8 and M9 carry only power.
- Clock trunks route only on M6 and M7 apart from via stacks and pin stubs.
- Scan flip-flops and cells with four or more inputs get one site of
  placement padding on each side. The masters are found by a query of the
  libraries.
- Every fourth vertical M7 track, at x = 0.016 + 0.256k um from the die
  origin, carries no shape of the block. Routing obstructions cover these
  tracks before global routing.
- SLVT is at most 32% of cells and LVT is free. We plan SLVT on the compare
  cones of stages 1 to 4, which we expect to stay near 12% of the cells.

Timing budget
-------------

The design is flat, so the check of flat timing across a hierarchy does not
apply. Budgets are at SS, 0.63 V, 100 C. The core period less 28 ps of
setup uncertainty leaves 909.5 ps. Cells and wires carry 5% OCV. The macro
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
   * - stages 2 and 3, macro read to next macro address over up to 130 um
       (estimate)
     - macro 240, forward mux 40, order-bit decode 45, address mux 40, wire
       100, macro setup 55, OCV 11, spread 20
     - about 550
     - 909.5
   * - stages 2 to 4, macro read to result and order-bit registers
       (estimate)
     - macro 240, forward mux 40, child select 85, buffer 35, 114-bit
       compare 225 in SLVT (300 in LVT), decision mux 40, setup 25, OCV 22,
       spread 20
     - about 730 (810 in LVT)
     - 909.5
   * - stage 1, level 2 flip-flops to level 1 flip-flops over about 80 um
     - clock-to-output 70, child select 85, buffer 35, compare 300, decision
       mux 40, wire 60, setup 25, OCV 31, spread 20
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
straight from the four-way compare came to 970 to 990 ps in LVT, which is
why the order bits, the macro orientation and SLVT on the compare cones are
part of the plan. The macro rows are estimates because the fakeram views are
typical-only.

At FF the macros need 50 ps of hold (55 ps derated) against a flip-flop
clock-to-output of 38 to 47 ps, so every driven macro input needs a delay
cell. That is about 1,460 inputs (462 write-data bits per level plus address,
write and chip enables), an estimate on the same views.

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
   * - word
     - 462 of 512 bits
     - 4 x 114 + 6 order bits
   * - macro bits
     - 196,608
     - 4 x 64 x 256 + 4 x 256 x 128, of which 115,962 hold live words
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
     - 4 or 5 cycles
     - 3 cycles under the goal of 8
   * - drain interval
     - 2 cycles
     - equal to the goal by construction
   * - ingest, one survivor per 4 cycles
     - worst 99.975% at depth 6
     - goal 99.902%, at most 5 of the 19 beats a window may lose
   * - flip-flops
     - about 8,500
     - FIFOs 2,688 at depth 6, heap flip-flop levels 2,424, SRAM write
       registers 1,410, stage registers 750, ingest 570, drain 256, CSR 350
   * - non-scan flip-flops
     - 4
     - two synchronizer cells per domain
