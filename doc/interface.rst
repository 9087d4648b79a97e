kayes-topn interface
====================

kayes-topn keeps the N best rows of one table scan and returns them in order.
This note gives what is seen at its ports and registers. Sizes, clocking and
the inside of the block are in the specification.

Ports
-----

All ports are on ``kayes_topn``. Rows enter on the west edge, all other ports
are on the south edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 937.5 ps
   * - ``cfg_clk``
     - in
     - 1
     -
     - register clock, 1,875 ps, ``core_clk`` divided by two, rising edges aligned
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register reset, active low
   * - ``rows_tdata``
     - in
     - 512
     - ``core_clk``
     - four tuples per beat
   * - ``rows_tkeep``
     - in
     - 64
     - ``core_clk``
     - bit 16t marks tuple t present
   * - ``rows_tlast``
     - in
     - 1
     - ``core_clk``
     - last beat of the scan
   * - ``rows_tvalid``
     - in
     - 1
     - ``core_clk``
     -
   * - ``rows_tready``
     - out
     - 1
     - ``core_clk``
     - register output
   * - ``results_tdata``
     - out
     - 128
     - ``core_clk``
     - one result per beat
   * - ``results_tlast``
     - out
     - 1
     - ``core_clk``
     - last result of the query
   * - ``results_tvalid``
     - out
     - 1
     - ``core_clk``
     -
   * - ``results_tready``
     - in
     - 1
     - ``core_clk``
     -
   * - ``csr_awaddr``
     - in
     - 8
     - ``cfg_clk``
     - write address
   * - ``csr_awvalid``
     - in
     - 1
     - ``cfg_clk``
     -
   * - ``csr_awready``
     - out
     - 1
     - ``cfg_clk``
     -
   * - ``csr_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``csr_wstrb``
     - in
     - 4
     - ``cfg_clk``
     - byte strobes
   * - ``csr_wvalid``
     - in
     - 1
     - ``cfg_clk``
     -
   * - ``csr_wready``
     - out
     - 1
     - ``cfg_clk``
     -
   * - ``csr_bresp``
     - out
     - 2
     - ``cfg_clk``
     - OKAY or SLVERR
   * - ``csr_bvalid``
     - out
     - 1
     - ``cfg_clk``
     -
   * - ``csr_bready``
     - in
     - 1
     - ``cfg_clk``
     -
   * - ``csr_araddr``
     - in
     - 8
     - ``cfg_clk``
     - read address
   * - ``csr_arvalid``
     - in
     - 1
     - ``cfg_clk``
     -
   * - ``csr_arready``
     - out
     - 1
     - ``cfg_clk``
     -
   * - ``csr_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data
   * - ``csr_rresp``
     - out
     - 2
     - ``cfg_clk``
     - always OKAY
   * - ``csr_rvalid``
     - out
     - 1
     - ``cfg_clk``
     -
   * - ``csr_rready``
     - in
     - 1
     - ``cfg_clk``
     -
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs, low in the RTL

Each interface has one external budget that applies both ways: 375 ps on
``rows_*``, 420 ps on ``results_*`` and 940 ps on ``csr_*``.
Every ready and valid output is a register output gated by its domain's
reset, so no transfer completes while the logic behind the port is in reset.

Row stream
----------

Tuple t of a beat is ``rows_tdata[128t+127:128t]``.

.. list-table::
   :header-rows: 1

   * - bits of the tuple
     - field
   * - 63:0
     - key, unsigned
   * - 95:64
     - column A, unsigned
   * - 127:96
     - column B, unsigned

A tuple is present when ``rows_tkeep[16t]`` is 1. The other bits of
``rows_tkeep`` are not read. A beat may hold no present tuple. The locator of
a present tuple is its index among the present tuples of the scan, counted
from 0 at START in tuple order within a beat. It is 48 bits wide.

One query reads exactly one packet, ending with ``rows_tlast``.
``rows_tready`` is low outside SCAN and DISCARD. In SCAN it is high in a
cycle only when, in the cycle before, every lane had room for the rows that
could still reach it: the FIFO occupancy k, plus 1 when the ingest register
held a tuple for the lane, plus 1 when ``rows_tready`` was high, plus 1 for
the beat that the new ``rows_tready`` admits, is at most ``FIFO_DEPTH``. In
DISCARD it is high until the beat with ``rows_tlast`` is accepted.
``rows_tready`` is registered from the state of the cycle before, so in the
first cycle of SCAN or DISCARD it follows the rule of the state before.
ROWS counts the present tuples of beats accepted in SCAN only.

A row survives when all of these hold:

- it is present;
- A_LO <= A <= A_HI and B_LO <= B <= B_HI, with the values copied at START;
- the heap root is EMPTY, or the row's key is greater than the root's key.

Row X beats row Y when X's key is greater, or the keys are equal and X's
locator is smaller. Because every row in the heap has a smaller locator than
a row still in the lanes, the strict test on keys is exact. A root that is a
few cycles old only lets extra rows through, and the heap discards those.

Result stream
-------------

.. list-table::
   :header-rows: 1

   * - bits of ``results_tdata``
     - field
   * - 63:0
     - key
   * - 111:64
     - locator
   * - 127:112
     - 0

The results of a query are the min(N, S) rows that beat all others, where S
is the number of surviving rows. They leave as one packet in ascending order,
the worst kept row first, and the last carries ``results_tlast``. With no
survivor nothing is sent. The heap gives one result every two cycles into a
two-entry output buffer, so with ``results_tready`` held high no gap exceeds
two cycles once the first result is out. After back-pressure the buffered
results can leave in consecutive cycles. ``results_tvalid``,
``results_tdata`` and ``results_tlast`` hold while ``results_tready`` is
low.

Register port
-------------

The register port is an AXI4-Lite slave on ``cfg_clk``, without PROT signals. Addresses are byte
addresses of 32-bit words, and ``csr_awaddr[1:0]`` and ``csr_araddr[1:0]``
are ignored. ``csr_wstrb`` selects the bytes written. Write address and write
data are accepted independently, each held in a register until its partner
arrives. The write is applied at the end of the first cycle in which both
halves are held and no earlier response waits (a response waits through the
cycle in which it is accepted), and its response is presented from the next
cycle. A read and a write of one register at the same edge return the old
value, and a read of STATUS
in the cycle in which a START takes effect returns the state before it.
The slave accepts one read at a time and returns its data in the cycle after
the address. Every ready output is a register output.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x00
     - CONTROL
     - W
     - 0
     - bit 0 START, bit 1 ABORT; reads 0
   * - 0x04
     - STATUS
     - R
     - 0
     - see below
   * - 0x08
     - TOP_N
     - RW
     - 0x400
     - bits 10:0 N, valid 1 to 1,024
   * - 0x0C
     - A_LO
     - RW
     - 0
     - lower bound of column A
   * - 0x10
     - A_HI
     - RW
     - 0xFFFFFFFF
     - upper bound of column A
   * - 0x14
     - B_LO
     - RW
     - 0
     - lower bound of column B
   * - 0x18
     - B_HI
     - RW
     - 0xFFFFFFFF
     - upper bound of column B
   * - 0x1C
     - ROWS_LO
     - R
     - 0
     - bits 31:0 of the present tuples accepted in this query
   * - 0x20
     - ROWS_HI
     - R
     - 0
     - bits 47:32 of ROWS, as they were at the last read of ROWS_LO
   * - 0x24
     - INSERTS
     - R
     - 0
     - rows that survived their lane and were issued to the heap, modulo 2^32
   * - 0x28
     - RESULTS
     - R
     - 0
     - bits 10:0, results sent in this query

Reads of other offsets return 0. Writes to read-only or other offsets have no
effect. Both get OKAY. Unused bits read 0.

.. list-table::
   :header-rows: 1

   * - STATUS bits
     - name
     - meaning
   * - 2:0
     - STATE
     - 0 IDLE, 1 CLEAR, 2 SCAN, 3 FLUSH, 4 DRAIN, 5 DONE, 6 DISCARD
   * - 4
     - CORE_RESET
     - the core is in reset; the other fields read their reset values
   * - 8
     - START_IGNORED
     - START was written while a query was active
   * - 9
     - BAD_N
     - START was written with TOP_N outside 1 to 1,024
   * - 10
     - ABORTED
     - the last query ended by ABORT

The three flags are cleared by a START that is taken. The counters ROWS,
INSERTS and RESULTS are cleared by it too, and keep their values after the
query ends.

Queries
-------

A query runs through these states:

.. list-table::
   :header-rows: 1

   * - state
     - what happens
     - leaves for
   * - IDLE
     - nothing; reached after a core reset or an ABORT
     - CLEAR on a taken START
   * - CLEAR
     - copies TOP_N, A_LO, A_HI, B_LO and B_HI, waits until the heap pipeline and any earlier clear are idle, then clears the heap, and SCAN begins 259 cycles after the wait ends
     - SCAN
   * - SCAN
     - accepts the row packet; survivors enter the heap
     - FLUSH once the beat with ``rows_tlast`` is accepted
   * - FLUSH
     - waits until every accepted row has left the ingest register, the lanes, the FIFOs and the heap pipeline, at most 8 ``FIFO_DEPTH`` + 10 cycles
     - DRAIN
   * - DRAIN
     - issues exactly N pops, one every two cycles while the output buffer has room, and sends the rows among them
     - DONE at the end of the cycle after the last result is accepted, or after the last pop runs when nothing is to be sent
   * - DONE
     - the results and counters stay readable
     - CLEAR on a taken START
   * - DISCARD
     - ``rows_tready`` high; beats are accepted and dropped through the beat with ``rows_tlast``
     - IDLE

A START is taken in IDLE and DONE when TOP_N is 1 to 1,024. With TOP_N out of
that range it sets BAD_N, and the state does not change. In any other state
START sets START_IGNORED and has no other effect.

ABORT sets ABORTED wherever it has an effect, and ends the query in IDLE as
follows:

.. list-table::
   :header-rows: 1

   * - state at ABORT
     - outcome
   * - IDLE, DONE, DISCARD
     - no effect
   * - CLEAR, SCAN
     - DISCARD: the rest of the packet is accepted and dropped through the beat with ``rows_tlast``; rows already accepted are dropped
   * - SCAN, in the cycle in which the beat with ``rows_tlast`` is accepted
     - IDLE; no further beat is accepted
   * - FLUSH
     - IDLE; no further beat is accepted
   * - DRAIN
     - no further pop is issued except to close the packet. A result that ``results_tvalid`` presents in the cycle in which the ABORT acts is sent as it is. If the packet is then open (a result went out without ``results_tlast``), exactly one more result is sent, the next in order, with ``results_tlast`` set. Then IDLE

In CLEAR the row source may already present the query's packet, so ABORT
there must drop it. Results sent after ABORT in DRAIN are always a prefix of
the full result, closed by ``results_tlast``. The state becomes IDLE once the
heap pipeline is empty, at most eight cycles after the outcome above, and
after ABORT in CLEAR once the clear, which ABORT does not stop, has also
ended. Until then STATE shows the state that carries out the outcome:
DISCARD while beats are dropped and after the last of them, DRAIN after
ABORT in DRAIN, and FLUSH otherwise.

After ABORT in CLEAR or SCAN the block stays in DISCARD until the packet's
last beat arrives. The row source must therefore send the whole packet of
every started query; only a core reset leaves DISCARD otherwise. ABORT in the
cycle in which the last result is accepted, or in the next one, ends the
query in IDLE with ABORTED set, and the result packet is then complete.

A write with both START and ABORT set acts as ABORT alone. START and ABORT
act once for each write that sets them, and only when ``csr_wstrb[0]`` is 1.

Writes while busy
-----------------

TOP_N, A_LO, A_HI, B_LO and B_HI can be written at any time. A query uses the
copies made in CLEAR, so a write during a query takes effect at the next
START. A read returns each counter as it stands at the ``cfg_clk`` edge that
accepts the read address, and ROWS counts a beat one cycle after it is
accepted. ROWS_HI returns the upper bits as captured by the last read of
ROWS_LO, so a read of ROWS_LO then ROWS_HI gives one consistent value.

Resets
------

Each reset is asynchronous at its port. Inside, each domain has a
synchronizer that asserts at once and releases on the second edge of its
clock, followed by two flip-flops that give the logic a reset whose both
edges are synchronous to the clock. Ready and valid outputs are gated by
both, so they fall as soon as the port falls and rise only once the logic is
out of reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - outcome
   * - ``core_rst_n`` alone
     - 4 ``core_clk`` cycles
     - the core returns to IDLE with counters and flags cleared; a query in progress is dropped; ``rows_tready`` and ``results_tvalid`` are low from the falling edge of the port until two cycles after the synchronizer releases; the registers keep their values
   * - ``cfg_rst_n`` alone
     - 4 ``cfg_clk`` cycles
     - TOP_N, A_LO, A_HI, B_LO, B_HI and the ROWS_HI capture return to their reset values; a write whose address and data were both accepted before the fall may still take effect, without a response, and any other write or read in progress is dropped without a response and without effect; STATUS and the counters are core state and keep their values; a query in progress continues on the copies made at START
   * - both
     - 4 ``cfg_clk`` cycles
     - both of the above

The minimum low time covers the two synchronizer stages and the two reset
flip-flops, so the logic sees at least one edge in reset however the port
falls against the clock. A longer reset has the same outcome.

While the core is in reset, STATUS.CORE_RESET reads 1 and a write that sets
START or ABORT (with ``csr_wstrb[0]`` set) gets SLVERR and has no effect.
Other writes, CONTROL writes without byte 0 among them, complete normally.
The register side learns of the core reset from the core's synchronous reset
flip-flop, which falls at the second or third ``core_clk`` edge after the
port (the third when the first synchronizer flip-flop resolves late), and
samples it at the next ``cfg_clk`` edge. A write of CONTROL that takes effect before that
edge can still get OKAY, and the core reset then drops it.

A core reset cannot end packets. The row source and the result sink must be
reset together with ``core_rst_n``, and the AXI4-Lite master with
``cfg_rst_n``.

Scan
----

``scan_en`` is 0 in functional mode. With ``scan_en`` high all clock gates
are open. The 16 chains, from ``scan_in[i]`` to ``scan_out[i]``, are stitched
in the layout. The chains hold every flip-flop except the reset synchronizer
stages.
