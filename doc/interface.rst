Scheldt-DBF interface
=====================

Scheldt-DBF takes the range-Doppler cube of an imaging radar on a 128-bit AXI4-Stream and returns a 16 by 4 azimuth-elevation power map for every range-Doppler cell on a 64-bit AXI4-Stream. An AXI4-Lite port on a clock of half the rate loads the lane tables and reads status. This document gives what you see at the ports of ``dbf`` and of ``dbf_lane`` and at the registers, fully enough to verify the block from. The arithmetic is in the specification (``doc/spec.rst``).

Top-level ports
---------------

All stream ports are on ``clk``. All AXI4-Lite ports are on ``clk_csr``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - ``clk``
     - 1
     - in
     - core clock, 115.2 MHz
   * - ``clk_csr``
     - 1
     - in
     - register clock, 57.6 MHz, rising edges aligned with ``clk``
   * - ``rst_n``
     - 1
     - in
     - reset of the ``clk`` domain, active low, asynchronous assertion
   * - ``rst_csr_n``
     - 1
     - in
     - reset of the ``clk_csr`` domain, active low, asynchronous assertion
   * - ``cube_tdata``
     - 128
     - in
     - four samples a beat
   * - ``cube_tvalid``
     - 1
     - in
     - beat valid
   * - ``cube_tready``
     - 1
     - out
     - beat accepted when high together with ``cube_tvalid``
   * - ``cube_tlast``
     - 1
     - in
     - last beat of a range bin
   * - ``cube_tuser``
     - 1
     - in
     - start of frame, on the first beat of a frame's first range bin
   * - ``pc_tdata``
     - 64
     - out
     - four powers of one azimuth bin
   * - ``pc_tvalid``
     - 1
     - out
     - word valid
   * - ``pc_tready``
     - 1
     - in
     - sink ready
   * - ``pc_tuser``
     - 21
     - out
     - azimuth index [3:0], Doppler index [10:4], range index [20:11]
   * - ``csr_awaddr``, ``csr_araddr``
     - 12
     - in
     - byte address
   * - ``csr_awvalid``, ``csr_awready``, ``csr_wvalid``, ``csr_wready``, ``csr_bvalid``, ``csr_bready``, ``csr_arvalid``, ``csr_arready``, ``csr_rvalid``, ``csr_rready``
     - 1
     - in or out
     - AXI4-Lite handshakes (ready of the request channels and valid of the response channels are outputs)
   * - ``csr_wdata``, ``csr_rdata``
     - 32
     - in, out
     - write and read data
   * - ``csr_wstrb``
     - 4
     - in
     - byte strobes
   * - ``csr_bresp``, ``csr_rresp``
     - 2
     - out
     - OKAY (0) or SLVERR (2)
   * - ``scan_in``, ``scan_out``
     - 8
     - in, out
     - scan chains
   * - ``scan_en``
     - 1
     - in
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - 1
     - in
     - test mode, bypasses the reset synchronizers

``cube_tuser`` is declared as ``[0:0]``. ``scan_mode`` and ``scan_en`` must be 0 in functional operation.

Cube stream
-----------

A range bin is 512 beats. Beat *j* holds receiver *j*/32 and Doppler bins 4(*j* mod 32) to 4(*j* mod 32)+3. Sample *i* of a beat (0 to 3) is in bits 32\ *i*\ +31 to 32\ *i*; its I part is the lower 16 bits and its Q part the upper 16, both two's complement. ``cube_tlast`` marks beat 511 and ``cube_tuser`` marks beat 0 of the first range bin of a frame.

The block holds ``cube_tready`` low while ``rst_n`` is asserted and for two cycles after its release. At a range-bin boundary, and while the distributor synchronizes or drops, ``cube_tready`` is high only when ``CONTROL.ENABLE`` is 1 and the lane under the lane pointer has a free half (a credit, or a half kept from a discarded range bin). While ``CONTROL.ENABLE`` stays 1, ``cube_tready`` is high at a boundary whenever that lane has a free half: in the cycle after the last beat of a range bin is accepted, it already looks at the next lane, so the next range bin's beat 0 can follow at once. Every lane has two free halves after ``rst_n``, so the first eight range bins after it pass their boundaries without an idle cycle, whatever ``pc_tready`` does. Within a range bin ``cube_tready`` stays high. The source may insert any number of idle cycles between beats.

Framing
~~~~~~~

The distributor counts beats and checks ``cube_tlast`` and ``cube_tuser`` against the count. It is in one of three states: synchronizing (after ``rst_n``), counting, and dropping (after a late or missing TLAST). Each accepted beat is handled as follows, in this order, and each step sees the state that the step before it left.

#. A beat with ``cube_tuser`` set starts a frame. If the distributor is counting and the beat is not beat 0, the range bin under way is discarded and ``ERRORS.MISPLACED_SOF`` is set. The range index becomes 0, ``FRAMES`` counts up, the state becomes counting, and the beat is beat 0 of a new range bin.
#. While synchronizing, any other beat is dropped.
#. While dropping, the beat is dropped. A dropped beat that falls on count 511 advances the range index and counts one dropped range bin. The count advances modulo 512, and a beat with ``cube_tlast`` ends the drop, so that the next beat is beat 0.
#. While counting, the beat goes to the lane under the lane pointer as beat *b* of range bin *n*. A ``cube_tlast`` on a beat before 511 discards the range bin and sets ``ERRORS.EARLY_TLAST``, and the next beat is beat 0. Beat 511 without ``cube_tlast`` is not passed to the lane: it discards the range bin, sets ``ERRORS.LATE_TLAST`` and starts a drop. Beat 511 with ``cube_tlast`` completes the range bin, and the lane pointer moves to the next lane.

A beat with both ``cube_tuser`` and ``cube_tlast`` therefore starts a frame and is a range bin of one beat, discarded with ``EARLY_TLAST``. A start of frame while dropping or synchronizing ends the drop without ``MISPLACED_SOF``, and the partly dropped range bin is not counted.

Every discarded or completed range bin advances the range index by one, modulo 1024. ``DROPPED`` counts discarded range bins and range bins dropped whole. A discarded range bin produces no output, and its lane keeps the half that it had taken, so that the next range bin goes to the same lane and needs no new credit.

A frame whose start-of-frame bit is missing continues the previous frame's range index. Nothing flags it, because the block has no frame length.

Examples, with range bins of the same frame numbered from 0:

.. list-table::
   :header-rows: 1

   * - Input
     - Outcome
   * - ``rst_n`` released with the source idle, then a correct frame
     - the whole frame is processed with true range indices
   * - ``rst_n`` at beat 201 of range bin 3, the source continues
     - beats up to the next start of frame are dropped, and no output is produced for them
   * - range bin 2 of 511 beats, with TLAST on beat 510
     - range bin 2 is discarded, range bin 3 (the next 512 beats) is processed with index 3
   * - range bin 2 of 513 beats, with TLAST on beat 512
     - range bin 2 is discarded, its beat 512 is dropped, the next range bin is processed with index 3
   * - range bin 2 without TLAST, then range bin 3 correct
     - range bins 2 and 3 are discarded or dropped (``DROPPED`` counts 2), range bin 4 is processed with index 4
   * - start of frame on beat 100 of range bin 5
     - range bin 5 is discarded, a new frame starts with that beat as beat 0 of range bin 0
   * - start of frame missing on a frame's first beat
     - the frame's range bins carry the indices that follow the previous frame's

Lane dealing and flow control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Range bins are dealt to lanes 0, 1, 2, 3, 0, … in turn, starting at lane 0 after ``rst_n``. Only a completed range bin moves the pointer. Each lane has two halves, and the distributor holds a credit count for each lane, two after reset. Beat 0 of a range bin takes a credit of its lane unless the lane holds a half left by a discarded range bin. A lane returns a credit each time that it has read a half for the last time (``in_free``).

The block takes one range bin every 512 cycles in steady state, with the source always valid and the sink always ready. A cell takes 64 cycles in its lane and a range bin of 32 cells takes 2,048, so the four lanes together keep up with the input.

Point-cloud stream
------------------

Each word carries the four elevation powers of one azimuth bin of one range-Doppler cell. Bits 16\ *k*\ +15 to 16\ *k* of ``pc_tdata`` hold the power of elevation bin *k*. ``pc_tuser`` holds the azimuth index in bits 3:0, the resolved Doppler index *v* in bits 10:4 and the range index in bits 20:11. The stream has no packet structure and no TLAST. The words of the four lanes interleave word by word, and the words of one cell leave in azimuth order 0 to 15. Within a range bin the cells leave in the order 4\ *q*, 4\ *q*\ +2, 4\ *q*\ +1, 4\ *q*\ +3 for *q* from 0 to 7. The order between lanes is free.

``pc_tvalid`` and ``pc_tdata`` follow AXI4-Stream: once valid, a word stays until it is accepted. ``pc_tready`` low stalls the block back to ``cube_tready``, and no word is lost.

Latencies
~~~~~~~~~

A beat accepted at the cube port is written into its lane's SRAM in at most five cycles: the input register, the distributor register, the lane's west-spine register, the lane's input register, and the write. A word loaded into a lane's output register reaches ``pc_tdata`` in at most five cycles while ``pc_tready`` is high: the east-spine register, the merger's multiplexer into the output register, and the port. The RTL asserts both bounds stage by stage.

Registers
---------

The AXI4-Lite port has a 12-bit byte address and 32-bit data. Accesses must be whole words (``csr_wstrb`` = ``4'hf``); a write with any other strobe is answered SLVERR and has no effect. Address bits 1:0 are ignored. The port handles one access at a time. When a write (address and data) and a read are both waiting in the same cycle, the write is taken first, so that a read of the same address returns the written value. Address and data of a write may arrive in either order.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - ``0x000``
     - ``ID``
     - read
     - ``0x0DBF0001``
     - block identifier, answered from the ``clk_csr`` domain
   * - ``0x004``
     - ``CONTROL``
     - read, write
     - 0
     - bit 0 ``ENABLE``: the distributor accepts range bins
   * - ``0x008``
     - ``STATUS``
     - read
     - ``0x2``
     - bit 0 ``BUSY``: a range bin is being received, a lane holds a range bin, or a word is on its way to the port or waits there for ``pc_tready`` (a beat that is dropped while synchronizing or dropping counts as received while it passes the distributor); bit 1 ``DROPPING``: the distributor is synchronizing or dropping, as it is after reset
   * - ``0x00C``
     - ``ERRORS``
     - read, write 1 to clear
     - 0
     - bit 0 ``EARLY_TLAST``, bit 1 ``LATE_TLAST``, bit 2 ``MISPLACED_SOF``
   * - ``0x010``
     - ``DROPPED``
     - read, write clears
     - 0
     - range bins discarded or dropped, 16 bits, saturating at ``0xFFFF``
   * - ``0x014``
     - ``FRAMES``
     - read
     - 0
     - frames started, 16 bits, wrapping
   * - ``0x800`` + ``0x200``\ ·\ *lane* + 4·\ *entry*
     - lane tables
     - read, write
     - 0
     - entry 0 to 113 of lane 0 to 3 (below)

Any other address, a write to ``ID``, ``STATUS`` or ``FRAMES``, and an access to lane entry 114 to 127 is answered SLVERR, has no effect and reads as 0. A read answered SLVERR returns 0. Unused bits of every register and table entry read as 0. A write to ``ERRORS`` clears the bits that are 1 in the data. A flag that is set and cleared in the same cycle stays set. A count that increments in the cycle in which ``DROPPED`` is written is lost.

Lane tables
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Entry
     - Name
     - Bits
     - Function
   * - 0 to 63
     - geometry of grid position *g* = 16·\ *el* + *az*
     - [3:0] receiver, [5:4] transmitter, [6] valid
     - which virtual channel fills the position; positions not valid, or with transmitter 3, are zero
   * - 64 to 111
     - calibration phase of virtual channel *k* = 16\ *m* + *r*
     - [15:0]
     - phase in units of 2\ :sup:`-16` of a turn
   * - 112
     - velocity step
     - [15:0]
     - phase of one step of *m*·\ *v*, in units of 2\ :sup:`-16` of a turn
   * - 113
     - power shift
     - [4:0]
     - right shift of the power before saturation

A table write is carried out only while ``CONTROL.ENABLE`` is 0 and ``STATUS.BUSY`` is 0; otherwise it is answered SLVERR and has no effect, so that a range bin is always processed with one set of tables. Table reads are carried out at any time and return the entry's present value.

Resets
------

``rst_n`` resets the whole ``clk`` domain: the distributor, the sequencer's registers, the merger, and the four lanes with their tables. ``rst_csr_n`` resets the AXI4-Lite port and its side of the bridge. Each is released through a two-flop synchronizer in its own domain, and each lane synchronizes its own copy of ``rst_n``. The two may be asserted alone or together.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` alone
     - ``cube_tready`` and ``pc_tvalid`` are low from the assertion until two cycles after the release. Range bins and words under way are lost. Tables, ``CONTROL`` and the counters return to 0, so you must load the tables and set ``ENABLE`` again. The distributor synchronizes on the next start of frame. While the ``clk`` domain is in reset, as seen through a two-flop synchronizer in ``clk_csr``, and until both halves of the bridge are clear again, the AXI4-Lite port accepts no access (every ready low). An access presented meanwhile waits and is then carried out.
   * - ``rst_csr_n`` alone
     - The AXI4-Lite port accepts nothing (every ready and response valid low) from the assertion until both halves of the bridge are clear, four ``clk_csr`` edges after the release. A request presented from the release on is taken at the sixth ``clk_csr`` edge after the release. The streams go on undisturbed.
   * - access under way when ``rst_n`` asserts
     - an access that the port took up to the ``clk_csr`` edge at which that half sees the reset (two or three ``clk_csr`` cycles after the assertion, when every ready falls) is answered OKAY if the ``clk`` half had carried it out before it saw the reset, else SLVERR with no effect. This holds as well for an access waiting behind another or behind a response that the master has not taken, and for a write with only its address or its data taken.
   * - access under way when ``rst_csr_n`` asserts
     - carried out once or not at all, and never answered
   * - access presented in the first ``clk_csr`` cycle after either reset ends
     - accepted once both halves of the bridge are clear, and carried out normally

The request and acknowledge toggles are not on their domain's asynchronous reset. Each half flips its toggle one edge after it loads the request or response that goes with it, and a reset in between cancels the flip. A half in reset keeps its toggle until its partner reports, through a synchronizer, that it has stopped looking at it. Only then does it clear the toggle and report that it is clear, and both halves take up traffic only after both report that they are clear. No access is replayed, revived or invented by a reset of either side.

Lane ports
----------

The lane (``dbf_lane``) is hardened once and placed four times. Every input goes to a register at its pin and every output comes from a register, so each crossing of a spine or a channel at the top has one cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Edge
     - Function
   * - ``clk``, ``rst_n``
     - 1
     - in
     - west
     - clock, and the top's synchronized reset, synchronized again in the lane
   * - ``scan_in``, ``scan_out``
     - 8
     - in, out
     - west
     - scan chains, joined lane to lane through the west spine
   * - ``scan_en``, ``scan_mode``
     - 1
     - in
     - west
     - scan shift and test mode
   * - ``in_data``
     - 128
     - in
     - west
     - beat, as on ``cube_tdata``
   * - ``in_valid``
     - 1
     - in
     - west
     - beat valid
   * - ``in_first``
     - 1
     - in
     - west
     - beat 0 of a range bin, with ``in_valid``
   * - ``in_abort``
     - 1
     - in
     - west
     - the range bin being filled is discarded; the half stays with the lane
   * - ``in_tag``
     - 10
     - in
     - west
     - range index, with ``in_first``
   * - ``in_free``
     - 1
     - out
     - west
     - one-cycle pulse for each half read for the last time
   * - ``tab_write``, ``tab_read``
     - 1
     - in
     - west
     - one-cycle table write and read strobes
   * - ``tab_addr``
     - 7
     - in
     - west
     - table entry
   * - ``tab_wdata``, ``tab_rdata``
     - 16
     - in, out
     - west
     - table data
   * - ``tab_idle``
     - 1
     - out
     - west
     - the lane holds no range bin and no word; a half kept after an abort counts as empty
   * - ``out_data``
     - 64
     - out
     - east
     - output word
   * - ``out_valid``
     - 1
     - out
     - east
     - one-cycle word valid, two cycles after a granted ``out_slot`` at the pin
   * - ``out_tag``
     - 10
     - out
     - east
     - range index of the word
   * - ``out_doppler``
     - 7
     - out
     - east
     - resolved Doppler index of the word
   * - ``out_azimuth``
     - 4
     - out
     - east
     - azimuth index of the word
   * - ``out_slot``
     - 1
     - in
     - east
     - the merger offers the lane this cycle's slot
   * - ``out_credit``
     - 1
     - in
     - east
     - a word of the lane has entered the merger's output register

Lane ingest
~~~~~~~~~~~

A range bin arrives as 512 cycles with ``in_valid``, not necessarily contiguous, the first with ``in_first`` and ``in_tag``. A half is full at its 512th ``in_valid``, and no abort follows that. ``in_abort`` comes before it, alone or together with the ``in_first`` of the next range bin, and applies first. After an abort the next range bin is written into the same half. ``in_free`` pulses once for each half that the reader finishes, never for an aborted one.

Lane tables port
~~~~~~~~~~~~~~~~

A write (``tab_write`` with ``tab_addr`` and ``tab_wdata``) changes the entry at the second rising edge. A read (``tab_read`` with ``tab_addr``) returns the entry on ``tab_rdata`` from the third rising edge after the strobe until the next read. Entries 114 to 127 read as 0 and ignore writes.

Lane output and credits
~~~~~~~~~~~~~~~~~~~~~~~

The merger frames time in slots of four cycles, one for each lane. A granted slot returns the lane's word four edges later (the east-spine slot register, the lane's pin register, the lane's output register and the east-spine word register), which is the edge at which the lane's next slot is decided. At that edge the merger sends the lane's word into the output register: the head of the lane's FIFO if it holds one, else the word just arrived. It offers the next slot only if the lane's FIFO will then be empty, so a word queued during a sink stall takes its lane's next slot in place of a fresh word. A fresh word passes the empty FIFO straight into the output register, and is pushed into the FIFO only when ``pc_tready`` stalls the output register. ``out_credit`` pulses once for every word of the lane that enters the output register, whether it came from the FIFO or passed it. The FIFO has four places. A lane that sees ``out_slot``, holds a word and holds a credit registers the slot at its pin and then loads its output register with the word, so ``out_valid`` is high for one cycle, two cycles after ``out_slot``. The lane starts with four credits after reset, spends one for each word and gets one back for each ``out_credit`` pulse. A lane without a word for a slot, or without a credit, lets the slot pass. A lane whose next word cannot leave holds its whole pipeline, so no data is lost.
