Scheldt-DBF specification
=========================

Scheldt-DBF is the Doppler-division MIMO beamformer of an automotive imaging radar SoC. Three transmitters share four Doppler sub-bands, one of which stays empty, and sixteen receivers listen. For each range-Doppler cell the block finds the empty sub-band, assigns the transmitters and resolves the velocity ambiguity, compensates the phase of the 48 virtual channels, places them on a 16 by 4 grid, and forms 16 azimuth by 4 elevation beams, whose powers it returns. It is built in IHP SG13G2 at 115.2 MHz as a top level (``dbf``) that holds four identical hardened lanes (``dbf_lane``), about 92,000 cells and 20 SRAMs.

The ports, the streams, the registers and the behaviour under reset and framing errors are in ``doc/interface.rst``. This document gives the arithmetic, the schedule, the clocks, the partitions, the floorplan and the budgets. The reference model (``model/dbf_model.py``) follows it bit for bit.

Data and rates
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - core clock ``clk``
     - 115.2 MHz, 8.680 ns, three times the 38.4 MS/s ADC rate
   * - register clock ``clk_csr``
     - 57.6 MHz, 17.360 ns
   * - range bin
     - 16 receivers by 128 Doppler bins, 512 beats of four samples
   * - input
     - one beat a cycle, one range bin every 512 cycles
   * - lanes
     - four, each taking one range bin every 2,048 cycles
   * - cell
     - Doppler bin *c* (0 to 31) of every sub-band, 64 cycles in a lane
   * - output
     - ``AZ_POINTS`` words a cell, one word a cycle from the block

``AZ_POINTS`` is 16 (see Sizing). The block must accept a range bin every 32 × ``AZ_POINTS`` = 512 cycles in steady state.

A sample is a 16-bit two's-complement I and Q. Sub-band *s* (0 to 3) holds Doppler bins 32\ *s* to 32\ *s*\ +31, so cell *c* is the Doppler bins *c*, 32+\ *c*, 64+\ *c* and 96+\ *c*. Sample *x*\ (*r*, *s*) of a cell is the one of receiver *r* in sub-band *s*.

Lane datapath
-------------

Grouper
~~~~~~~

For each cell and sub-band the grouper sums magnitudes over the receivers:

    *M*\ (*s*) = Σ\ :sub:`r=0..15` ( \|I(*r*, *s*)\| + \|Q(*r*, *s*)\| )

with \|−32768\| = 32768, so *M* needs 21 bits. The empty sub-band *e* is the *s* of the smallest *M*, the lowest *s* on a tie. Transmitter *m* (0 to 2) lies in sub-band (*e* + 1 + *m*) mod 4, and the resolved Doppler index is *v* = 32·((*e* + 1) mod 4) + *c*, from 0 to 127.

The grouper takes five stages per pair of words: the SRAM read, the capture, the absolute values, \|I\| + \|Q\| and the running sum, whose result is compared with the smallest sum so far in the cycle after the last receiver. The running sum restarts on the first receiver by a flag that is decoded from the word index one stage ahead. It is added as a lower part of 11 bits and an upper part of 10 bits that is formed for both carries and then selected, and the comparison is made in three groups of 7 bits. These shorten the logic of the slowest path in a lane and change no result or cycle.

Compensator
~~~~~~~~~~~

The compensator builds the 64 points of the grid in the order *g* = 16·\ *el* + *az*, *az* fastest. For grid position *g* with geometry entry (valid, *m*, *r*): if valid is 1 and *m* < 3, the point is the sample *x* = *x*\ (*r*, (*e* + 1 + *m*) mod 4) rotated once by

    θ = ( *m*·*P* + CAL[16\ *m* + *r*] ) mod 2\ :sup:`16`,  with *P* = ( *v*·STEP ) mod 2\ :sup:`16`

and otherwise it is 0. STEP is lane entry 112 and CAL lane entries 64 to 111. A virtual channel that the geometry names twice is read and rotated twice, with the same result.

The angle index is *a* = θ[15:6], 1,024 to a turn. The quarter-wave table holds *T*\ [*k*] = ⌊32767·sin(π\ *k*/512) + 0.5⌋ for *k* from 0 to 256. With *q* = *a*\ [9:8] and *k* = *a*\ [7:0]:

.. list-table::
   :header-rows: 1

   * - *q*
     - cos
     - sin
   * - 0
     - *T*\ [256 − *k*]
     - *T*\ [*k*]
   * - 1
     - −\ *T*\ [*k*]
     - *T*\ [256 − *k*]
   * - 2
     - −\ *T*\ [256 − *k*]
     - −\ *T*\ [*k*]
   * - 3
     - *T*\ [*k*]
     - −\ *T*\ [256 − *k*]

The rotation multiplies by e\ :sup:`−jθ`, rounds half up and saturates to 16 bits:

    *y*\ :sub:`I` = sat16( (*x*\ :sub:`I`·cos + *x*\ :sub:`Q`·sin + 2\ :sup:`14`) >> 15 )

    *y*\ :sub:`Q` = sat16( (*x*\ :sub:`Q`·cos − *x*\ :sub:`I`·sin + 2\ :sup:`14`) >> 15 )

where >> is an arithmetic shift and sat16 clips to −32768 … 32767.

Azimuth FFT
~~~~~~~~~~~

Each elevation row *el* of the grid is a 16-point sequence *u*\ [*n*] = *y*\ [16·\ *el* + *n*]. The FFT is radix 2\ :sup:`2`, decimation in frequency, single-path delay feedback, one point a cycle. Its butterflies are exact and its only rounding is at the twiddle multiply between the two radix-4 stages. With *n* = *n*\ :sub:`2` + 4\ *n*\ :sub:`1` and *k* = *k*\ :sub:`1` + 4\ *k*\ :sub:`2`:

    *A*\ [*n*\ :sub:`2`][*k*\ :sub:`1`] = Σ\ :sub:`n1` *u*\ [*n*\ :sub:`2` + 4\ *n*\ :sub:`1`]·(−j)\ :sup:`n1·k1`   (18 bits, exact)

    *B*\ [*n*\ :sub:`2`][*k*\ :sub:`1`] = *A*\ [*n*\ :sub:`2`][*k*\ :sub:`1`]·*W*\ (*n*\ :sub:`2`·*k*\ :sub:`1`)   (19 bits)

    *X*\ [*k*\ :sub:`1` + 4\ *k*\ :sub:`2`] = Σ\ :sub:`n2` *B*\ [*n*\ :sub:`2`][*k*\ :sub:`1`]·(−j)\ :sup:`n2·k2`   (21 bits, exact)

The twiddle multiply for *p* = 0 passes *A* unchanged. For *p* from 1 to 9 it is

    *B*\ :sub:`I` = (*A*\ :sub:`I`·*C*\ :sub:`p` + *A*\ :sub:`Q`·*S*\ :sub:`p` + 2\ :sup:`14`) >> 15,   *B*\ :sub:`Q` = (*A*\ :sub:`Q`·*C*\ :sub:`p` − *A*\ :sub:`I`·*S*\ :sub:`p` + 2\ :sup:`14`) >> 15

with *C*\ :sub:`p` = ⌊32767·cos(2π\ *p*/16) + 0.5⌋ and *S*\ :sub:`p` = ⌊32767·sin(2π\ *p*/16) + 0.5⌋:

.. list-table::
   :header-rows: 1

   * - *p*
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - *C*\ :sub:`p`
     - 30273
     - 23170
     - 12539
     - 0
     - −12539
     - −23170
     - −30273
     - −32767
     - −30273
   * - *S*\ :sub:`p`
     - 12539
     - 23170
     - 30273
     - 32767
     - 30273
     - 23170
     - 12539
     - 0
     - −12539

The output is scaled by the FFT's gain of 16: *Z*\ [*k*] = sat16( (*X*\ [*k*] + 8) >> 4 ) for each part. The hardware produces *X* in bit-reversed order, and the corner turn restores the order.

Corner turn
~~~~~~~~~~~

``turn_ram`` (two-port, 256 words of 32 bits, *Z*\ :sub:`I` in bits 15:0 and *Z*\ :sub:`Q` in bits 31:16) holds four cells of 64 points. Port A writes the azimuth FFT output as it comes; port B reads the four elevation rows of one azimuth bin, azimuth bins in order 0 to 15. A cell's place is reused only after it has been read.

Elevation FFT and power
~~~~~~~~~~~~~~~~~~~~~~~

For azimuth bin *az* the elevation FFT is exact:

    *E*\ [*k*] = Σ\ :sub:`el=0..3` *Z*\ :sub:`el`\ [*az*]·(−j)\ :sup:`el·k`   (18 bits)

The power is *E*\ :sub:`I`\ :sup:`2` + *E*\ :sub:`Q`\ :sup:`2` (36 bits, unsigned), and the output is min(65535, power >> SHIFT) with SHIFT from lane entry 113. The four powers of one azimuth bin form one 64-bit word, elevation bin *k* in bits 16\ *k*\ +15 to 16\ *k*.

Lane schedule
-------------

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ``cube_ram`` 0 to 3
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (784.48 × 191.34 µm)
     - half 0 is rams 0 and 1, half 1 is rams 2 and 3
   * - ``turn_ram``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (702.83 × 136.97 µm)
     - corner turn

Every SRAM sits behind a wrapper (``dbf_ram_cube``, ``dbf_ram_turn``) that ties the BIST inputs off and ``A_DLY`` (and ``B_DLY``) to 1. The writer puts samples 0 and 1 of a beat into the first SRAM of the half and samples 2 and 3 into the second, as one word each at address *q*·64 + *s*·16 + *r*, where the beat carries receiver *r* and sub-band *s*, and *q* = *j* mod 8. The lower 32 bits of a word hold the lower cell. The first SRAM therefore holds cells 4\ *q* and 4\ *q*\ +1 and the second cells 4\ *q*\ +2 and 4\ *q*\ +3 of one receiver and sub-band, and the 64 words of a group of four cells are consecutive in both.

Reads
~~~~~

Cells are processed in the order 4\ *q*, 4\ *q*\ +2, 4\ *q*\ +1, 4\ *q*\ +3, which alternates the two SRAMs of the half. A cell's 64-cycle slot reads one word from its SRAM for each valid grid position, at most 64. The grouper pass of a group reads the group's 64 words from an SRAM while the compensator uses the other: during the slot of cell 4\ *q* (first SRAM) the grouper reads group *q*\ +1 from the second SRAM, and during the slot of cell 4\ *q*\ +2 (second SRAM) from the first. The first group of a range bin is read from both SRAMs of the new half at once, in 64 cycles, while the previous range bin's last cells still read the other half. Each SRAM is therefore busy at most 64 + 128 = 192 of every 256 cycles, whatever the geometry table holds, and a lane starts each cell exactly 64 cycles after the previous one whenever its next half is full and its output has credit.

The datasheet gives read data 6.48 ns after the clock at the slow corner, and the kit's Liberty 6.76 ns with the placed load. Each SRAM's outputs go straight into a register placed at its pins, and the selection between SRAMs and halves follows that register. The flow fixes those registers in front of the pins before placement. The inputs need up to 1.05 ns of hold at the slow corner (Liberty, at the pins' slews), which the SRAMs' early clock provides (see SRAM clocks below).

Pipeline control
~~~~~~~~~~~~~~~~

The writer runs whenever beats arrive. Everything after it (reader, grouper, compensator, azimuth FFT, corner turn, elevation FFT and output) advances on one enable, which falls only when the output stage holds a word that it cannot send. A half is freed (``in_free``) in the cycle after its last read. The lane reports ``tab_idle`` when neither half is filling or full and no word is in its pipeline.

Clocks, resets and modes
------------------------

Both clocks come from one source outside the block, with rising edges aligned at the ports, and enter on the west edge. There are no asynchronous clocks. The constraints time the two clocks together, every crossing between them is an ordinary path of one ``clk`` period, and the top's sign-off configuration names them as related clocks. The bridge uses a toggle request and acknowledge, so that each ``clk_csr`` access is seen exactly once on ``clk``. Every register that the datapath reads lives on ``clk``.

Each reset asserts asynchronously and is released through a two-flop synchronizer (``dbf_reset_sync``) in its own domain, bypassed in scan mode. Each lane synchronizes its own copy of ``rst_n``. The bridge's toggles are cleared synchronously, by the handshake below.

Bridge handshake
~~~~~~~~~~~~~~~~

Each half of the bridge (``dbf_bridge_side``, once in each domain) shows the other a reset flag, a toggle and a clear flag. The reset flag is set by the half's own synchronized reset and reaches the partner through a two-flop synchronizer. The toggle and the clear flag have no asynchronous reset, so the partner reads them as ordinary one-period paths.

A register without reset must not load at the edge of a reset on a decision that the reset clears asynchronously, because its bits can then take the old decision and the new one. Each half therefore loads the registers that go with its toggle (the request, or the response) at one edge and flips the toggle at the next. The flip waits in a flip-flop on the half's asynchronous reset, so a reset that lands while those registers load cancels it, and the partner never reads them. A reset that lands at the flip finds them settled. Every other register without reset in the bridge that samples a register of an asynchronous reset is listed with its reason in ``scripts/bridge_reset.toml``, and ``make check-bridge-reset`` fails on any register, or any source of one, that the list does not give.

.. list-table::
   :header-rows: 1

   * - State
     - Entered
     - Behaviour
   * - run
     - own reset flag low, partner not seen in reset, own clear flag set
     - watches the partner's toggle and flips its own for each access; the clear flag drops
   * - halt
     - own reset, or partner seen in reset
     - ignores the partner's toggle and holds its own
   * - clear
     - halted, and the partner is seen in reset or shows its clear flag
     - sets its toggle to 0 and its clear flag; the reset flag drops once both clear flags are set

An access starts when the ``clk_csr`` half, running and idle, loads the request (write flag, address and data, in registers without reset) and flips the request toggle an edge later. The ``clk`` half sees the toggles differ, carries the access out, loads the response and flips the acknowledge toggle an edge later, and the ``clk_csr`` half answers once the toggles are equal again. A register access takes effect in the ``clk`` cycle in which it is seen; a table read returns its data six ``clk`` cycles later. When ``rst_n`` asserts, the ``clk`` half halts at once, and two or three ``clk_csr`` cycles later the ``clk_csr`` half sees the reset and halts. It then answers SLVERR, with no effect, the access that it waits for and every access that the port took and the ``clk`` half has not carried out, whether it waits behind a response that the master has not taken or is a write with only its address or data taken. Then it clears. A reset of ``clk_csr`` runs the same way in mirror image, and the ``clk`` half abandons a table read under way.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 8.680 ns, ``clk_csr`` 17.360 ns
   * - ``shift``
     - 1
     - timed, not held
     - both 40 ns (25 MHz)

Sign-off's shift mode leaves ``scan_en`` free, so that its change between shift and capture is timed to every scan flip-flop and to every clock gate's test enable, with the scan ports' budget, together with the shift and capture paths. Functional mode holds it at 0.

Scan is full. The top has eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, and each lane eight. Top chain *k* runs through the top's ``clk`` registers and then through chain *k* of lanes 0 to 3 in order. The ``clk_csr`` registers form their own segment behind a lockup latch. No chain ends on a synchronizer's first stage. The scan ports stand in the RTL, with outputs tied low until the flow stitches the chains.

A lane's chains are stitched by place before the tree, each through one horizontal band of the lane. Once the tree is built, each chain is put in a new order in which the flip-flops on one clock net follow each other (``flow/dbf_lane/scan_order.tcl``). A chain keeps its flip-flops and its ports, and the groups follow in the order of their first place in the chain. Stitched by place alone, neighbours sat on different clock nets in four links of five, and hold repair put a delay cell on most of those links: in release 1.1, 1,830 of the lane's 2,924 hold delay cells ended at a scan data pin.

Clock gates are ``sg13g2_slgcp_1`` behind the wrapper ``dbf_clock_gate``, with the test enable on ``scan_en``. Synthesis puts one in front of every register bank of four or more flip-flops that has an enable. A smaller bank keeps its enable multiplexer, because a gate costs more area and clock power there than it saves.

Clock trees
~~~~~~~~~~~

Both levels build their trees with the kit's fanout limit of 8 in mind: leaf clusters of at most 8 sinks, buffers every 100 µm, ``sg13g2_buf_16`` throughout. In the routed lane (``runs/2026-12-21-lane-signoff.rst``, sign-off's extraction) the 4,793 register clock pins see a mean insertion delay of 3.208 ns at the slow corner, 2.054 ns at the typical one and 1.418 ns at the fast one, with 0.586 ns between the earliest and the latest pin at the slow corner and 0.276 ns at most between a port register and the mean. The lane's timing views carry that delay in every arc from and to its clock pin.

After the tree, both levels split every clock net with more than 8 loads by place, and give a buffer of the tree's own kind to each group of registers, within 300 µm, on any net where a register's clock pin sees more than 0.15 ns of slew at the slow corner on placement parasitics (``flow/common/clock_leaves.tcl``). The typical-corner limit is 150 ps, and the flow loads only the slow and fast corners. The rule catches long leaves, single registers far from their driver, and registers that the tree builder leaves on a branch net beside the next level's buffers.

The top's tree allows for the lanes' insertion delay. The tree builder balances the clock gates on one tree and the top's ungated ``clk`` registers on another, and delays the registers' tree by the lanes' insertion delay as their Liberty gives it. The four lanes' clock pins are then taken off the tree builder's tree and put on a branch of their own in the west spine (``flow/dbf/clock_chains.tcl``): a root at the middle of the lane column, a buffer between each pair of lanes and one beside each lane's pin, with repeaters every 250 µm or less, so that every lane sees the same buffers and wire lengths. A chain of ``sg13g2_buf_16`` from the ``clk`` port delays that branch until the lanes' mean register arrival, their pin's arrival plus the insertion delay that their views give (``dbf_lane_slow.insertion``, the mean late arrival at the lane's registers), meets the mean arrival of the top's ``clk`` registers. ``clk_csr`` gets a chain of the same buffers ahead of its own tree until the mean arrival of its port registers is within 50 ps of ``clk``'s, as sign-off measures them, so that the crossings between the two clocks need no hold delay of nanoseconds. The first buffer of that chain is sized down where that brings the two closer than a whole stage does.

Both chains are set on placement parasitics after the tree, and set again in each repair round after routing on sign-off's extraction (``flow/dbf/clock_trim.tcl``). On the first routed top the 57-stage ``clk_csr`` chain, balanced to 0.02 ns after the tree, came out 1.18 ns late once extracted, because every stage read a little faster on placement parasitics.

The tree builder can leave a gated branch early. In release 1.2's first run one gate's 139 registers in the west spine came 0.56 ns before the mean late arrival of the top's ``clk`` registers, and one of them broke sign-off's port-register skew (0.529 ns against 0.5 ns). A scripted stage on the routed top (``flow/dbf/port_skew.tcl``, in a round of its own after ``eco``) therefore puts ``sg13g2_buf_16`` stages between a clock gate and its loads when the gate's earliest register is more than 0.45 ns ahead of the mean, until, by a fixed 0.065 ns a stage, it would be within 0.30 ns, on sign-off's extraction. The limits are nominal arrivals, as sign-off reports them, and the script compares them with late arrivals scaled by 1.05.

SRAM clocks
~~~~~~~~~~~

The lane's SRAMs are clocked ahead of its registers, so that their inputs meet hold through clock skew and their read paths gain the same time. Their clock pins are taken off the clock net before the tree is built (``flow/dbf_lane/pre_cts.tcl``). After the tree each SRAM gets a leg of its own (``flow/dbf_lane/sram_clock.tcl``) from a net of the ungated tree, with ``sg13g2_buf_16`` repeaters at most 250 µm apart and a leaf buffer 30 µm outside the SRAM's pin edge. The tap is the net from which the SRAM's clock arrives nearest to ``SRAM_CLOCK_SKEW`` (1.8 ns, chosen below) before the mean late arrival at the registers that drive the SRAM's inputs (about 100 for each cube SRAM, 53 for the corner-turn SRAM, found by following each input back through up to eight cells), at the slow corner on placement parasitics. The leg is measured after it is built and moved to another tap until it is within 0.08 ns of the target. No leg hangs behind a clock gate. The five legs took 14 buffers in the trial after the tree (one to four a leg), where chains of buffers from the port would have needed about 90, each costing about 22 µW of clock power at the typical corner.

The skew is set by the SRAMs' Liberty at both edges of a window. At the cube SRAMs' ``A_DIN``, the tightest input, the Liberty asks 0.35 to 0.41 ns of hold at the fast corner and 0.87 to 1.05 ns at the slow one at the pins' slews, and the shortest path from a writer register (its clock to output and the input buffer in the strip) takes about 0.35 ns at the fast corner. With 50 ps of hold uncertainty, 5% OCV on the clock paths that a leg and the registers do not share, and the tree step's hold margin of 0.15 ns, the fast corner needs about 0.4 ns of skew, and a leg's skew at the fast corner is 0.44 to 0.53 of its skew at the slow one. The other edge is setup at the SRAM inputs, which loses what the read paths gain: the SRAM's data comes 6.78 ns after its clock at the slow corner, and the read paths had +0.880 ns in release 1.1. Two trials of the lane after the tree (placement parasitics, ``runs/2026-12-22-hold-recovery.rst``) gave:

.. list-table::
   :header-rows: 1

   * - ``SRAM_CLOCK_SKEW``
     - 1.5 ns
     - 1.8 ns
   * - cube SRAM input hold, fast corner
     - +0.16 to +0.39 ns
     - +0.51 to +0.74 ns
   * - cube SRAM input hold, slow corner
     - +0.62 to +0.92 ns
     - +1.07 to +1.43 ns
   * - cube SRAM input setup, slow corner
     - +2.30 to +2.36 ns
     - +1.98 to +2.13 ns
   * - SRAM read path setup, slow corner
     - +2.50 to +2.63 ns
     - +2.83 to +2.93 ns
   * - corner-turn SRAM input setup and hold, slow corner
     - +3.41 and +0.71 ns
     - +3.07 and +0.84 ns
   * - hold delay cells after the tree step
     - 1,136
     - 602

At 1.5 ns two cube SRAMs kept only 0.16 ns of hold at the fast corner, about the tree step's margin, which extraction can take away. The skew is 1.8 ns, and no delay cell sits on an SRAM input after the tree step.

Hold repair
~~~~~~~~~~~

Hold is repaired where the clocks that it depends on are final. The lane's tree step repairs hold with a margin of 0.15 ns on placement parasitics, since its clocks do not change after the tree, and each repair round after routing repairs it again with 0.05 ns on sign-off's extraction. The top's tree step repairs setup alone. Before the top's global routing a first global route sets the clock chains again on its parasitics (``flow/dbf/pre_grt.tcl``, with ``flow/dbf/clock_trim.tcl``), and the stock step then routes again and repairs setup and hold on the final chains, with 0.08 ns. Release 1.1 repaired the top's hold to 0.15 ns, and every path through each of its delay cells kept 0.14 ns or more at sign-off. The rounds after routing set the chains once more on sign-off's extraction and repair hold with 0.05 ns. In release 1.1 the top's tree step repaired hold against a ``clk_csr`` chain that read 0.85 ns early on placement parasitics. Repairing hold first in the round after routing was tried and left the incremental global route of the 1,003 new cells congested (GRT-0232).

The final round at each level (the lane's third, the top's ``eco``) first takes off the delay cells that hold does not need (``flow/common/hold_recovery.tcl``). A delay cell goes when every hold path through it keeps 0.10 ns at both corners without the cell's own delay: the rounds' hold margin of 0.05 ns and another 0.05 ns for the wire that replaces the cell, which the round times without parasitics. Each cell is judged again on the design without the cells taken off before it, since two cells can share a path through other logic. A cell whose output wire spans more than 50 µm stays unless its driver's paths have 1 ns of setup to spare at the slow corner, because its loads and that wire then move onto the driver's net: in a trial a cell that fed a 1.6 mm scan link from a table address register was taken off, and the slack of that register's path to ``u_tables.read_value`` fell from +0.726 ns (release 1.1) to 0.000 ns on sign-off's extraction, its output slew from 0.60 to 0.91 ns. A cell that stays is swapped for a shorter one of its family (``sg13g2_dlygate4sd1_1`` or ``sd2_1``) where every hold path through it still keeps 0.10 ns. The round's hold repair then restores the 0.05 ns margin wherever it is short, and the changed nets are routed again. The round times the flow's own mode, in which ``scan_en`` is free, so the shift paths and the functional paths of both sign-off modes are judged together.

The top's first hold repair works on estimated wires, and it places a delay cell where the timer first finds a miss, which can be the trunk of a net whose other loads are setup-critical. The ``pc_tready`` input is such a net. Its budget counts from the mean clock arrival (5.87 ns at the slow corner), so the clock's derates apply to the whole latency on both sides, and the repair put 0.64 ns at the slow corner beside the port, in front of the buffer tree that reaches every output register of the merger. On the final layout that cell holds no hold path. A scripted stage on the routed top (``setup``, ``flow/dbf/setup_eco.tcl``) therefore takes off every delay cell and hold-repair buffer through which a setup path has less than 0.30 ns at the slow corner, sizes for setup to 0.30 ns, and repairs hold with a setup margin of 0.30 ns. A delay cell then goes back only on a branch whose setup can afford it. The round's own repairs with their usual margins follow, on sign-off's extraction of the ``skew`` layout.

The lane's abstract carries no antenna values, so the top's antenna check cannot see the gates behind a lane input or the lane's driver behind a gate that it feeds. Before global routing the top places a diode (``sg13g2_antennanp``) beside every lane input pin and every gate that a lane drives (``flow/dbf/lane_antennas.tcl``). The hold repairs after routing then insert delay cells on those nets, away from their diodes. The last stage (``antenna``, ``flow/dbf/antenna_eco.tcl``) therefore gives every lane input and every such gate that has no diode within 10 µm a diode of its own, legalizes only the new diodes and routes their nets again.

Partitions and floorplan
------------------------

The lanes block Metal1 to Metal5, and Metal5, the only signal layer over an SRAM, is horizontal. The four lanes are stacked in one column in the same orientation (R0), lane 0 at the south, so that one abstract serves all four. The west spine carries the ingest and the control and the east spine the output streams. The channels between lanes carry only the clock and reset trunks.

Every lane output leaves the lane through a port buffer that the lane's flow sizes for 0.5 pF, the load that the lane's constraints give every output. That is the longest top wire that a lane output drives, the scan link from one lane's ``scan_out`` up the west edge to the next lane's ``scan_in`` (about 740 µm, 436 fF at the slow corner), with some room. The driver belongs in the lane rather than in a top buffer beside each ``scan_out``, because the top cannot size a cell inside a lane, and the same weak port buffer (``sg13g2_buf_1``, sized for 10 fF) also drove the output streams and the table reads over up to 0.39 pF at up to 2.0 ns of slew in the first routed top (``runs/2026-12-20-top-signoff.rst``).

Inside a lane the data flows west to east. The cube SRAMs form a block at the west end in two rows with a logic strip between them. The lower row is mirrored (MX) so that its pins face up into the strip, and the upper row faces down. Half 0 is the west column and half 1 the east column. The writer and the reader sit in the strip, the ingest enters it from the lane's west edge, and the reader's output runs east. The grouper, compensator, tables, FFTs, ``turn_ram`` and output stage fill the east part, and the output pins lie on the lane's east edge.

Lanes route signals on Metal1 to Metal5 and put their grid on Metal5 and TopMetal1, with power pins on TopMetal1. The top routes signals on Metal1 to Metal5 and puts its grid on TopMetal1 and TopMetal2. The static IR-drop limit of 3% a rail is shared as 2.0% inside the lane and 1.0% at the top.

Sizes and margins
~~~~~~~~~~~~~~~~~

The outline follows from the first synthesis (``runs/2026-12-20-lane-trial.rst``). With the ABC buffers removed, the lane's logic and tie cells take 533,000 µm², and the SRAMs 4 × 150,103 + 96,267 = 696,679 µm². At 56% utilization the lane core needs (533,000 + 696,679) / 0.56 = 2,196,005 µm². The height is set by the cube block: two SRAM rows of 191.34 µm, their 20 µm halos and the strip between them fit in 185 rows of 3.78 µm (699.30 µm), and the width followed as 6,538 sites of 0.48 µm (3,138.24 µm). Scan then swapped the 4,793 flip-flops for their scan twins, about 70,000 µm² more, so the core is now 6,912 sites wide (3,317.76 µm) to stay at 56% (``runs/2026-12-20-lane-scan.rst``). With the ring margin the lane is 3,327.36 × 706.86 µm.

At the top, the lane pitch is the largest multiple of the row height within the lane height plus 40 µm, so the channels come to 37.80 µm. The west spine is 220 µm wide and the east spine 260 µm, with a 20 µm margin for the supply ring all round. The plan had 150 µm west and 100 µm east. With a 100 µm east spine the placer pushed the merger's logic past the lanes into the west spine, and the worst path crossed the die three times. At 120 and 150 µm the top placed, but global routing overflowed at 120/150, 150/180 and 220/260 µm with the stock Metal2 reserve: the east spine carries about 451 nets, because the merger's multiplexer at the north end takes both the arriving word and the FIFO head of every lane, and the west spine up to 402. With 220/260 µm and 30% of Metal2 reserved at the top (``runs/2026-12-20-top-route.rst``) it routes without overflow.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - lane
     - 3,327.36 × 706.86 µm, 56.0% at floorplan with scan, 63.1% routed
   * - channels between lanes
     - 37.80 µm
   * - west and east spines
     - 220 and 260 µm
   * - die
     - 3,807.84 × 2,986.20 µm, aspect 1.275

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
   * - ``cube_*``
     - 4.3 ns input and 4.3 ns output delay on ``clk``
   * - ``pc_*``
     - 3.5 ns output and 3.5 ns input delay on ``clk``
   * - ``csr_*``
     - 8.7 ns each way on ``clk_csr``
   * - every port
     - driven by ``sg13g2_buf_4``, loaded with 10 fF

The ready signal of each stream takes the same outside delay as its data, because it travels the same distance.

Every lane port crosses a spine or a channel to a register at the top in one cycle. The top takes 60% of the period for the spine register's clock-to-output, the wire and its buffers. The lane keeps the other 40% less the setup uncertainty for its pin register or its output register's clock-to-output, which is 3.222 ns at 8.680 ns and 15.750 ns at the 40 ns shift clock. The minimum outside delay is 0. A lane input must therefore meet hold at its pin register even when the spine register's output changes right at the clock edge, and a lane output must not change within the 50 ps hold uncertainty after the edge. Every delay counts from the mean clock arrival at the lane's registers, so a top register that sees the clock at that time gets exactly the outside delay. ``rst_n`` is synchronized again inside the lane, so it gets one period from the port and no hold check.

Each lane input is driven by ``sg13g2_buf_4``. Each output is loaded with 0.500 pF for maximum delays and 3 fF for minimum delays. The longest top wire that a lane output drives is a scan link of about 740 µm up the west edge to the next lane, 436 fF at the slow corner, and the rest is room, so that the lane's port buffers are sized for the top's wires. The shortest is lane 1's ``out_doppler[0]`` in release 1.1's top, 3.9 fF with its load pin at the fast corner, so that an output's hold is judged at the earliest switching time that a top wire gives. Setup uncertainty is 0.25 ns, hold uncertainty 50 ps, and on-chip variation 5% early and late on cells and nets.

The figures are held once, in ``constraints/dbf_lane.sdc``. The table below is generated from it by ``make budgets`` (``scripts/gen_budgets.py``), which reads the constraints back through OpenSTA in both modes, and ``make check-budgets`` fails when the committed table differs from a fresh one. The top register of each port is traced through buffers and logic in the top's synthesised netlist, with *k* for the lane index. The scan links are shown as synthesised. The flow later stitches the top's chain *k* ahead of lane 0's ``scan_in[k]``, and lane 3's ``scan_out`` to the top's port.

.. include:: generated/lane_budgets.rst

Flat against budgeted slack
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-flat-timing`` times the top with the four lanes' netlists and each level's sign-off parasitics under the top's constraints, and also each level alone. It writes ``doc/generated/flat_timing.rst``, which gives for every lane port bus, instance, corner and mode the worst bit's flat slack beside the lane-alone slack under the lane's constraints (the budgeted slack) and the top-alone slack through the lane's timing view. The difference is taken bit by bit, and a row is marked where the flat slack of any bit is below its lane-alone slack.

Three groups of rows are marked in the table of ``runs/2026-12-21-top-signoff.rst``. Hold at the lane inputs from the west spine (``in_data``, ``in_abort``, ``in_first``, ``in_tag``, ``tab_*``) is worse than budgeted wherever the capturing lane register sees the clock after its lane's mean and the launching spine register before the top's mean, because the lanes' clock branch shares no clock path with the top's registers, so the 5% derates get no reconvergence credit. At ``u_lane3``'s ``in_data`` it missed by 21 ps at the fast corner until the top's scripted change after routing kept 0.10 ns more hold room at every lane input, and it now meets hold. Hold at the lane outputs (``in_free``, ``tab_idle``, ``tab_rdata``, ``out_*``, lane 3's ``scan_out``) was worse than budgeted in release 1.1, because the lane alone loaded each output with 0.500 pF for minimum delays as well, so its port buffer switched later than with the short top wire that it drives flat. These rows met hold flat. From release 1.2 the lane's minimum-delay load is the shortest top wire.

Setup at ``rst_n`` is worse than budgeted in both modes. The lane's constraint gives the lane the whole period from its port, but flat the pin is driven by the top's reset synchronizer (``u_reset_clk.released``) through the scan bypass multiplexer and a buffer tree. The top's share of that path is timed only in the top's own constraints and flat, where it meets its bound.

Sizing
------

``AZ_POINTS`` is set once, after the first synthesis, to 16 or 32, whichever brings the lane nearest 20,000 cells. It is 16. At 16 points the first synthesis gave the lane 35,496 logic cells (ABC buffers left out) and the top 6,624, against the 20,000 and 12,000 of the plan. A 32-point FFT adds a radix-2 stage and doubles the delay lines and the geometry table, so it moves the lane further from 20,000. The largest units are the compensator (about 9,400 cells), the azimuth twiddle multiply (6,400), the elevation FFT with the power (5,000), the tables (4,900) and the grouper (2,700). Every format in this document is given for 16. At 32 the grid, the table map, the twiddles and scaling, the corner turn and the rate all change, so a change to 32 is specified and reviewed again before it is built.

Verification
------------

The model runs on its own cases (``make model-test``). The top-level testbench checks every output word against the model by its ``pc_tuser``. Its runs are the sustained workload, random gaps and backpressure, register and table accesses, framing errors, and each reset alone in mid-traffic with an access in the first cycle after the reset ends. In every run that sets ``CONTROL.ENABLE`` once and starts with whole range bins, the bench checks that ``cube_tready`` is high when beat 0 of each of the first eight range bins after ``rst_n`` is presented, since each of them has a free half in its lane (``doc/interface.rst``, Cube stream). The ``lanes`` run stalls the sink 1,500 cycles after its first beat, so that lanes 0 and 1 still hold both halves when range bins 5 and 6 end, while lanes 2 and 3, which take range bins 6 and 7, hold one each: a boundary that judged the lane before the current one, not the next, would stall there. The latency bounds stand as assertions in the RTL.
