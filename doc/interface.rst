Chameleon-PLU interface
=======================

Chameleon-PLU looks up sixteen lanes in one table in every cycle. The table holds 32-bit entries in sixteen 256x64 single-port SRAM banks, replicated into K copies, and every 64-bit word holds an entry and its successor, so one read returns both interpolation points of a lane. This page specifies what is seen at the ports and registers of the block ``plu``, in enough detail to verify it. Revision A0 is described first, and the changes of the metal-only revision A1 close the page.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 943 ps (1.06 GHz)
   * - ``rst_n``
     - in
     - core reset, active low, asserted asynchronously and released through an internal two-stage synchronizer
   * - ``hclk``
     - in
     - fabric clock, 2.5 ns (400 MHz), asynchronous to ``clk``
   * - ``hresetn``
     - in
     - fabric reset, active low, released synchronously to ``hclk`` by the system as AMBA defines
   * - ``scan_en``
     - in
     - scan shift enable, low in functional operation
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - sixteen scan chains, stitched in the layout

``rst_n`` must be held low for at least 16 ``clk`` cycles and ``hresetn`` for at least 2 ``hclk`` cycles, with both clocks running. ``result_valid`` takes its reset value at the first rising edge of ``clk`` at which ``rst_n`` is low, so at power-up it is undefined until that edge, and a ``result_valid`` already high when ``rst_n`` falls is seen at that edge with its result. Outside reset either clock may stop, and the unit carries on when it runs again. Every port below is sampled and driven on the rising edge of its clock.

Lookup ports
------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``lookup_valid``
     - in
     - 1
     - a vector is offered
   * - ``lookup_ready``
     - out
     - 1
     - the unit accepts the vector at this edge
   * - ``lookup_mask``
     - in
     - 16
     - bit L enables lane L
   * - ``lookup_index``
     - in
     - 192
     - 12-bit index of lane L in bits 12L+11 to 12L
   * - ``result_valid``
     - out
     - 1
     - high for one cycle when every enabled lane of a vector has its result
   * - ``result_data``
     - out
     - 1024
     - 64-bit result of lane L in bits 64L+63 to 64L

A vector is accepted at a rising edge of ``clk`` at which ``lookup_valid`` and ``lookup_ready`` are both high (the acceptance edge). ``lookup_valid`` may be raised and dropped freely, and a vector that is not accepted may be changed or withdrawn. The result port has no back-pressure.

Table write port
----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``table_valid``
     - in
     - 1
     - a table word is offered
   * - ``table_ready``
     - out
     - 1
     - the unit accepts the word at this edge
   * - ``table_addr``
     - in
     - 12
     - word address
   * - ``table_data``
     - in
     - 64
     - the word, entry a in bits 31 to 0 and entry a+1 in bits 63 to 32

A word is accepted at a rising edge at which ``table_valid`` and ``table_ready`` are both high. ``table_valid`` may be raised and dropped freely, and a word that is not accepted may be changed or withdrawn. The unit stores the 64 bits as given, so software writes word a as entries a and a+1.

Register slave
--------------

The AHB-Lite slave has the ports ``hsel``, ``haddr[7:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]`` and ``hready`` (inputs) and ``hrdata[31:0]``, ``hreadyout`` and ``hresp`` (outputs), on ``hclk``. It is described under Registers below.

Table organisation
------------------

The number of copies K is 16, 8, 4, 2 or 1, selected by MODE. Each copy spans B = 16/K banks, and copy c uses banks cB to cB+B-1, numbered west to east. The table has 256B words.

For a table word a, with 0 <= a < 256B:

- its bank position is p = a mod B and its row is a / B (integer division);
- it is stored in row a / B of bank cB + p of every copy c.

A lookup index or table address is reduced to its word by a = index mod 256B, so index and address bits above the table size are ignored.

Lane L has the home copy L / B and, when K > 1, the partner copy (L / B) xor 1. For a lane whose word has position p, the home bank is (L / B) B + p and the partner bank is ((L / B) xor 1) B + p. When K = 1 there is no partner copy. In 16-copy mode lane L always reads bank L.

Lookup timing
-------------

Edges are counted from the acceptance edge, which is edge 0. At edge 0 the vector enters the active stage with its pending lanes set to ``lookup_mask``. Each cycle that follows is a grant cycle, in which the pending lanes are served as described under Bank grant, until none is left.

A lane served in the grant cycle that ends at edge g has its result field loaded into ``result_data`` at edge g + 3. ``result_valid`` is loaded high at edge G + 3, where G is the edge that ends the vector's last grant cycle, and low again at the next edge. A vector whose lanes are all served in its first grant cycle therefore returns ``result_valid`` at edge 4, and one that needs r further grant cycles at edge 4 + r. The core's writeback allows 6, so a vector that needs at most two further grant cycles meets it.

The rules below hold in every cycle:

- ``result_valid`` is high for exactly one cycle for each accepted vector, in acceptance order.
- A vector with an empty mask takes one grant cycle and returns ``result_valid`` at edge 4.
- The result field of a lane whose mask bit is clear is not changed by the vector.
- While ``result_valid`` is high, the field of every enabled lane of that vector holds the word a of that lane's index, as the table stood at the vector's acceptance edge (see Table writes).
- Between results, a field changes only at the edge at which a later vector's result for that lane is loaded. A field that no vector has loaded since ``rst_n`` is undefined.

Bank grant
----------

In every grant cycle the pending set P of the active vector is served in two passes, and a(L) is the word of lane L.

1. Home pass. Each bank b that is the home bank of some lane in P grants the lowest-numbered such lane g(b), and reads the row of a(g(b)). Every lane of P with home bank b and word a(g(b)) is served by that read.
2. Partner pass, when K > 1. U is the set of lanes of P that the home pass did not serve. Each bank b that is the partner bank of some lane in U serves them as follows. If the home pass granted bank b, every such lane whose word is a(g(b)) is served by the home read. Otherwise bank b grants the lowest-numbered such lane h(b), reads the row of a(h(b)), and serves every such lane whose word is a(h(b)).

The lanes of U not served in the partner pass form the replay mask, which is the pending set of the next grant cycle. When it is empty the vector leaves the active stage at the end of the cycle. Every requested bank serves at least one lane per cycle, so a vector takes at most B grant cycles.

Example in 8-copy mode (B = 2): lanes 0, 1 and 2 want words 0, 12 and 12, which all have position 0 and rows 0, 6 and 6. Lanes 0 and 1 have home bank 0, lane 2 has home bank 2. The home pass grants bank 0 to lane 0 and bank 2 to lane 2. Lane 1 asks for its partner bank 2, which is reading word 12, so lane 1 is served by that read and the vector needs one grant cycle.

Example in 1-copy mode (B = 16): lanes 0, 5, 9 and 12 want words 3, 19, 35 and 51 (bank 3, rows 0 to 3). One lane is served per grant cycle, in lane order, and the vector returns ``result_valid`` at edge 7.

Each bank has a read register behind its SRAM, which holds the word of its last read for the result fields. A bank that reads for a lane in the grant cycle that ends at edge g reads its SRAM at edge g + 1 and loads its read register at edge g + 2. The read register is loaded at the edge after each SRAM read that its bank makes outside the ``clk``-side reset, and at no other edge. A write, an idle cycle or a read at an edge at which the ``clk``-side reset is asserted leaves it unchanged. No port shows this, but the power estimates rely on it.

Lookup ready
------------

``lookup_ready`` is high in a cycle exactly when all of these hold:

- the clock-side reset has ended and the first mode received since then has been applied (see Resets);
- no mode change is draining;
- the active stage holds no pending lane, or the grant of the current cycle serves every pending lane, counting both passes.

So a vector accepted at an edge is granted in the next cycle, no vector waits behind another one's replays, and the unit accepts one vector per cycle whenever every lane of each vector finds a free bank. In 16-copy mode every vector is served in one grant cycle. ``lookup_ready`` does not depend on ``lookup_valid`` or on the offered vector.

Table writes
------------

An accepted word enters a one-entry write buffer. ``table_ready`` is high exactly when the clock-side reset has ended, the applied mode is valid, no mode change is draining, and the buffer is empty or the buffered write issues in the current cycle.

The buffered write issues in the first cycle in which the active stage holds no pending lane, which may be the cycle after its acceptance edge. In the issue cycle the unit writes the word into all K copies, and the banks are written at the edge after the one that ends the issue cycle. The write counts as issued at the edge that ends its issue cycle (the issue edge). A vector accepted at or after the issue edge sees the new word, and a vector accepted before it sees the old word. A vector never sees part of a write. Writes are issued in acceptance order.

Because a write waits for a cycle without pending lanes, sustained lookups starve it in A0. A vector with an empty mask does not hold a write back. With the port otherwise idle, one word is accepted per cycle.

Registers
---------

Only word transfers (``hsize`` = 2) to the addresses in the table are served. Every register is 32 bits wide, and unused bits read as zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x00
     - MODE
     - read, write
     - 0x4
     - bits 2 to 0: log2 of the number of copies (0 for K = 1 to 4 for K = 16)
   * - 0x04
     - CONTROL
     - write, reads 0
     - 0
     - bit 0: writing 1 clears the four counters
   * - 0x08
     - STATUS
     - read
     - 0x1
     - bit 0 MODE_BUSY, bit 1 WRITE_FORCED (A1, reads 0 in A0), bits 6 to 4 APPLIED_MODE
   * - 0x10
     - VECTORS
     - read
     - 0
     - vectors accepted
   * - 0x14
     - REPLAYS
     - read
     - 0
     - grant cycles that left at least one lane unserved
   * - 0x18
     - PARTNER
     - read
     - 0
     - lanes served by their partner copy, in either way of the partner pass
   * - 0x1C
     - WRITES
     - read
     - 0
     - table writes issued

A MODE write with a value above 4 in bits 2 to 0 is ignored and leaves MODE and MODE_BUSY unchanged. Writes to STATUS and the counters are ignored in A0. The counters count in the ``clk`` domain, wrap at 2^32, and are read from the latest snapshot, so a counter or STATUS read returns a value that the ``clk`` side held at most 32 ``hclk`` cycles before the read.

STATUS.MODE_BUSY is set by every accepted MODE write and is 1 after ``hresetn``. It clears when a snapshot returns that was taken after the written value reached the ``clk`` side, with that value applied and the lookup and table ports open again. Software polls it after writing MODE and before it loads the table or sends lookups. APPLIED_MODE is the mode in use in the ``clk`` domain at the snapshot.

Each snapshot also carries a ports-open bit, taken in the same ``clk`` cycle as its counters and APPLIED_MODE, and the ``hclk`` side captures the bit together with them. The bit is set when the ``clk`` side has applied the mode it received last, so that no drain is pending. It is clear in every snapshot taken after the first ``clk`` edge at which ``rst_n`` is low, until the first mode received after that reset has been applied. MODE_BUSY clears only on a snapshot with the bit set, because APPLIED_MODE alone cannot tell an applied mode 4 from the value 4 that the applied mode takes in reset. In A0 no port shows the bit under the reset rules below, since MODE_BUSY is also held at 1 while the ``clk`` side is in reset and only a round sent after it has received a mode can clear MODE_BUSY.

Bus protocol
------------

A transfer is an address phase with ``hsel``, ``hready`` and ``htrans[1]`` high. IDLE and BUSY transfers get an OKAY response and do nothing. Every served transfer completes with zero wait states and an OKAY response, and a read returns the register in its data phase. ``hrdata`` is zero in every cycle that is not the data phase of a served read.

A transfer with ``hsize`` other than 2, an address with bits 1 to 0 not zero, or an address not in the table gets the two-cycle ERROR response: ``hreadyout`` low and ``hresp`` high in the first cycle of the data phase, then both high, and the access has no effect. In every other cycle ``hreadyout`` is high and ``hresp`` low. From the first rising edge of ``hclk`` at which ``hresetn`` is low until it rises, ``hreadyout`` is high, ``hresp`` low, ``hrdata`` zero, and no transfer is served. The first transfer whose address phase follows the rise of ``hresetn`` is served normally.

Mode changes
------------

MODE and CONTROL reach the ``clk`` domain in a continuous sequence of rounds of a request and acknowledge handshake. The ``hclk`` side sends a held copy of them that it loads only between rounds, and the ``clk`` side returns a snapshot of STATUS and the counters in the same round. A round takes at most 13 ``hclk`` cycles at the rated clocks.

When the received mode differs from the applied one, the unit drains: ``lookup_ready`` and ``table_ready`` are low until the active stage and the write buffer are empty, the last result has been loaded and the last bank written. A buffered write issues in the old mode. The received mode is applied at most 3 cycles after it has arrived and the unit is empty, and the ports open in the next cycle. The table contents are undefined after a mode change until software reloads them. A mode written and then written back within one round may not cause a change, because only the value held at the start of a round crosses.

A counter clear written to CONTROL crosses with the next round. In the ``clk`` cycle in which the counters are cleared, an event of that same cycle is not counted.

Resets
------

``rst_n`` alone (``hresetn`` high):

- ``lookup_ready`` and ``table_ready`` are low from the assertion of ``rst_n`` until the internal reset has ended and the first MODE value received after it has been applied, and in any case until the fourth rising edge of ``clk`` after ``rst_n`` rises;
- vectors in the pipeline and a buffered write are lost, and no ``result_valid`` is given for them;
- the counters clear to 0 and the applied mode is re-acquired from MODE, which keeps its value;
- a write accepted up to 3 cycles before the assertion of ``rst_n`` may or may not be stored, and every other word of the table keeps its content;
- the register slave keeps working, and MODE_BUSY reads 1 from at most 4 ``hclk`` cycles after ``rst_n`` falls until the mode has been applied again, also when MODE is 4 (see the ports-open bit under Registers).

``hresetn`` alone (``rst_n`` high):

- MODE and CONTROL return to their reset values, and the first round after the reset brings MODE = 4 (16 copies) across, so the unit drains and changes mode if needed;
- the first round after the reset clears the counters, and until its snapshot arrives (at most 32 ``hclk`` cycles) STATUS.APPLIED_MODE and the counters read 0;
- lookups and table writes continue until such a mode change drains the unit;
- the ``clk`` side keeps its ports-open bit, which is clear only during that drain, while APPLIED_MODE still shows the old mode, so MODE_BUSY clears when the first snapshot that shows mode 4 applied returns.

No port accepts a transfer while the logic behind it is in reset.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two lanes on one word
     - both are served by one read in the same grant cycle, in either pass
   * - two lanes on one bank with different words
     - the lower lane is served first, the other by its partner copy if that bank is free in the same cycle, else in a replay
   * - home and partner passes on one bank
     - the home pass has the bank, and a partner lane is served only if it wants the word that the home pass reads
   * - a lookup and a table write on one word
     - ordered by the issue edge of the write, as under Table writes
   * - a write arriving during a vector's replays
     - it waits until the active stage holds no pending lane
   * - a mode change with lookups and a write in flight
     - the lookups complete and the write issues in the old mode, then the mode changes
   * - two MODE writes in consecutive ``hclk`` cycles
     - the second value is applied, and the first may never be applied
   * - a counter clear in the cycle of an increment
     - the clear wins, and the counter reads 0
   * - AHB access to an unmapped address or with a wrong size
     - two-cycle ERROR response, no effect

Revision A1
-----------

A1 changes only metal and connects spare cells placed in A0. In A0 the changes below are absent.

Write priority. A buffered write that has waited 4 cycles since its acceptance edge without issuing sets a force flag. While the flag is set and the active stage holds a pending lane, ``lookup_ready`` is low. Since ``lookup_ready`` is high only in a cycle that ends a vector, the active stage then empties, and the write issues under the A0 rule in the following cycle, which clears the flag. ``lookup_ready`` is not held low in the issue cycle itself, so a forced write costs one acceptance slot (15.5 lookups per cycle in the sustained workload).

Write-forced status. STATUS.WRITE_FORCED becomes 1 when a write has been forced and is cleared by writing 1 to it. The ``clk`` side sends each forced write as a level that is low after reset and high for four ``clk`` cycles (3.77 ns, longer than one ``hclk`` period). It is synchronized to ``hclk``, where it sets the bit directly. A write forced while ``hclk`` is stopped can therefore go unrecorded. A reset of either domain alone therefore sets no false event. A write forced while ``hresetn`` is low, or in the 4 ``hclk`` cycles before it falls, may or may not set the bit after the reset. A clear written while the level is still high may be overridden by it.
