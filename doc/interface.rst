========================
Lagginhorn-UFD interface
========================

The tile takes one syndrome round at a time on a valid/ready stream on the north edge and returns one correction mask for every round on a valid/ready stream on the south edge. A 32-bit AXI4-Lite slave on the west edge holds the priors, the iteration count, the window budget and the status. The decoding itself and the timing budgets are described in the specification (Lagginhorn-UFD specification).

Ports
=====

Every signal is active high except the two resets. The clock column names the clock that times the port. The AXI signals are timed from ``axi_clk_out``, which carries the register port's own clock.

.. list-table:: Ports
   :header-rows: 1
   :widths: 20 8 7 14 8 43

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - (clock)
     - north
     - Core clock, 900 MHz, at the middle of the edge
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - Core reset, active low
   * - ``syn_valid``
     - in
     - 1
     - ``core_clk``
     - north
     - A round is offered
   * - ``syn_ready``
     - out
     - 1
     - ``core_clk``
     - north
     - The tile can take a round
   * - ``syn_data``
     - in
     - 64
     - ``core_clk``
     - north
     - Bits 59 to 0 detector bits (bit ``p`` is plaquette ``p``), bit 60 first round of a shot, bit 61 last round of a shot, bits 63 and 62 ignored
   * - ``corr_valid``
     - out
     - 1
     - ``core_clk``
     - south
     - A mask is offered
   * - ``corr_ready``
     - in
     - 1
     - ``core_clk``
     - south
     - The receiver can take a mask
   * - ``corr_mask``
     - out
     - 128
     - ``core_clk``
     - south
     - Bit ``q`` set means an X correction on data qubit ``q``, bits 127 to 121 zero
   * - ``corr_last``
     - out
     - 1
     - ``core_clk``
     - south
     - Marks the last mask of a window
   * - ``axi_clk_out``
     - out
     - 1
     - (clock)
     - west
     - Register-port clock, ``core_clk`` divided by 2
   * - ``s_axi_aresetn``
     - in
     - 1
     - async
     - west
     - Register-port reset, active low
   * - ``s_axi_awvalid``
     - in
     - 1
     - ``axi_clk_out``
     - west
     - Write address valid
   * - ``s_axi_awready``
     - out
     - 1
     - ``axi_clk_out``
     - west
     - Write address taken
   * - ``s_axi_awaddr``
     - in
     - 8
     - ``axi_clk_out``
     - west
     - Byte address, bits 7 to 2 decoded
   * - ``s_axi_awprot``
     - in
     - 3
     - ``axi_clk_out``
     - west
     - Ignored
   * - ``s_axi_wvalid``
     - in
     - 1
     - ``axi_clk_out``
     - west
     - Write data valid
   * - ``s_axi_wready``
     - out
     - 1
     - ``axi_clk_out``
     - west
     - Write data taken
   * - ``s_axi_wdata``
     - in
     - 32
     - ``axi_clk_out``
     - west
     - Write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk_out``
     - west
     - Byte strobes, only bits 0 and 1 are used
   * - ``s_axi_bvalid``
     - out
     - 1
     - ``axi_clk_out``
     - west
     - Write response valid
   * - ``s_axi_bready``
     - in
     - 1
     - ``axi_clk_out``
     - west
     - Write response taken
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk_out``
     - west
     - OKAY (0) or SLVERR (2)
   * - ``s_axi_arvalid``
     - in
     - 1
     - ``axi_clk_out``
     - west
     - Read address valid
   * - ``s_axi_arready``
     - out
     - 1
     - ``axi_clk_out``
     - west
     - Read address taken
   * - ``s_axi_araddr``
     - in
     - 8
     - ``axi_clk_out``
     - west
     - Byte address, bits 7 to 2 decoded
   * - ``s_axi_arprot``
     - in
     - 3
     - ``axi_clk_out``
     - west
     - Ignored
   * - ``s_axi_rvalid``
     - out
     - 1
     - ``axi_clk_out``
     - west
     - Read data valid
   * - ``s_axi_rready``
     - in
     - 1
     - ``axi_clk_out``
     - west
     - Read data taken
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk_out``
     - west
     - Read data
   * - ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk_out``
     - west
     - OKAY (0) or SLVERR (2)
   * - ``scan_en``
     - in
     - 1
     - ``core_clk`` (shift)
     - east
     - Scan shift, also forces every clock gate on
   * - ``test_mode``
     - in
     - 1
     - static
     - east
     - Test mode, bypasses the reset synchronisers
   * - ``scan_in``
     - in
     - 16
     - ``core_clk`` (shift)
     - east
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``core_clk`` (shift)
     - east
     - Scan chain outputs, 0 until the chains are stitched

Plaquette ``p`` and data qubit ``q = 11a + b`` are numbered as in the specification, section Detector graph. In functional mode ``scan_en`` and ``test_mode`` must be 0.

Syndrome stream
===============

A round is transferred in a ``core_clk`` cycle in which ``syn_valid`` and ``syn_ready`` are both high. Once you raise ``syn_valid``, keep it high and ``syn_data`` unchanged until the round is taken. ``syn_ready`` comes from a register and never depends on ``syn_valid`` in the same cycle. Rounds can follow each other in consecutive cycles.

The tile forms each round's events from the difference to the previous round of the same shot. The first-round marker (bit 60) starts that difference from zero and does nothing else. Mark the first round of every shot. A round without the marker is compared with the round taken before it, even when that round carried the last-round marker. A round with the last-round marker (bit 61) closes the window, and every round still held is decoded and committed. A round with both markers is a shot of one round. Rounds of a shot that ends without a last-round marker stay held and are decoded together with the rounds that follow.

``syn_ready`` is low while the core is in reset, while the tile holds 22 rounds, and from a round with the last-round marker until the window that it closes has started to decode. Within a shot the tile keeps up with one round every 1 us, so a stream of open windows at that rate is taken without a stall while ``corr_ready`` stays high. Between shots the stream can stall. A round offered after a last-round marker is taken only once the closing window has started to decode, and that window waits for the window that was decoding when the marker was taken. The stall ends within BUDGET + 2 cycles of the marker round, plus the cycles in which you hold ``corr_ready`` low. For example, when the next round after the one that triggers an open window carries the last-round marker and the next shot starts in the following round slot, its first round waits more than 1,400 cycles at three iterations (specification, section Window and ingest). Every cycle with ``syn_valid`` high and ``syn_ready`` low outside a core reset is counted in STALLS. The cycles before ``syn_ready`` rises after a core reset are not counted.

Correction stream
=================

A mask is transferred in a ``core_clk`` cycle in which ``corr_valid`` and ``corr_ready`` are both high. Once ``corr_valid`` is high, ``corr_valid``, ``corr_mask`` and ``corr_last`` stay unchanged until the mask is taken, unless a core reset intervenes. You can hold ``corr_ready`` low for as long as you need, and the tile waits.

Each window sends its masks in round order, one per committed round, and marks the last with ``corr_last``. A window of a running shot commits its 11 oldest rounds, and the window that a last-round marker closes commits every round that it holds. The tile therefore returns exactly one mask for every round of a shot that ends with a last-round marker, in the order of the rounds, unless a core reset intervenes. Every window ends within BUDGET cycles of its start, for every syndrome, every set of priors and every iteration count, as long as ``corr_ready`` stays high. BUDGET here is the copy that the window took at its start, 9,900 after a register-port reset, and a window ends two cycles after its last mask is taken (LAST_TIME). The cycles in which you hold ``corr_ready`` low add to the window's time. At 9,900 a stream of open windows at one round every 1 us never falls behind.

A window with many events is decoded with fewer BP iterations than ITER holds, or not decoded at all, so that it still fits its budget. The specification gives the limits on the event count (section Budget guard). A window whose clusters grow for many steps, or whose first growth step would add too many edges, can also have its growth cut. Each of these decisions depends only on the window's syndrome, the active priors and its copy of ITER, never on timing at the ports, so a model of the tile can reproduce it. The exception is the CUT count of a window that the deadline ends, described below. The register port counts each kind in REDUCED, SKIPPED and CUT, and STATUS bits 3 and 4 mark a skipped or reduced last window. No STATUS bit marks a cut. A window cut at its first growth step has no grown edge and sends all-zero masks, like a skipped window, but counts only in CUT, so you should watch CUT as well as SKIPPED.

A window whose growth or peeling still runs too long is ended by the window deadline (specification, section Window deadline). The deadline compares the window's real cycles with its copy of BUDGET, so it depends on the RTL's timing and a model cannot predict it. In such a window a cut counts only when the guard answered it no later than the cycle after the deadline fired, so a model can say only that a cut is possible, where it cuts the window itself. DEADLINE counts the windows that it ends and STATUS bit 5 marks the last one. At BUDGET 9,900 it is a backstop that is not expected to act at the target error rates.

.. list-table:: Windows that are not fully decoded
   :header-rows: 1
   :widths: 24 76

   * - Case
     - Output at the ports
   * - Fewer iterations
     - The masks, ``corr_last`` and the flips carried into the next window are exactly those of a decode with the lowered count, as if ITER had held it for that window. ITER keeps its value. REDUCED counts the window, and STATUS bit 4 is set.
   * - Skipped decode
     - One all-zero mask for each committed round, in round order, the last with ``corr_last``, as for any window. No correction is carried into the next window, whose rounds are decoded as received. SKIPPED counts the window, and STATUS bit 3 is set.
   * - Ended by the deadline
     - Exactly what a skipped decode sends, ``C`` all-zero masks in round order, the last with ``corr_last``, and no correction carried into the next window. No mask of the window is offered before the deadline fires. DEADLINE counts the window, not SKIPPED, and STATUS bit 5 is set. The window also counts in REDUCED when it ran fewer iterations, and in CUT when the guard cut its growth no later than the cycle after the deadline fired.

A skipped window leaves its errors uncorrected in your Pauli frame. Such a window holds more than 176 events, far beyond what the code corrects, so you should treat its shot as failed. A window ended by the deadline leaves its errors uncorrected too, and you should treat its shot as failed as well.

Register port
=============

The port is an AXI4-Lite slave on ``axi_clk_out`` with 32-bit data and one transfer at a time on each side. ``awready``, ``wready`` and ``arready`` are formed from register outputs alone and never depend on the valid inputs. ``awready`` and ``wready`` are high whenever the port can take that half of a write, so you can offer AW and W in the same cycle or in different cycles in either order. The half taken first is held, with its ready low, until the other half is taken. ``bvalid`` rises in the cycle after the later half is taken and stays until ``bready``, and ``awready`` and ``wready`` stay low while it is high. ``arready`` is high whenever no read response is pending, and ``rvalid`` rises in the cycle after AR is taken and stays until ``rready``. A write and a read can be in progress at the same time.

Addresses are byte addresses, of which bits 7 to 2 are decoded. Every writable field but BUDGET lies in byte 0 of its register, so a write changes such a register only when ``wstrb[0]`` is set. BUDGET spans bytes 0 and 1, and a write changes it only when ``wstrb[0]`` and ``wstrb[1]`` are both set. A write without the strobes of its register's field changes nothing and gets OKAY at a writable address. Reads return 0 in every bit that the table does not list.

.. list-table:: Registers
   :header-rows: 1
   :widths: 12 16 10 9 13 40

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x00 to 0x3C
     - PRIOR0 to PRIOR15
     - RW
     - 7:0
     - 0x37 (55)
     - Staging prior of class ``n`` at address ``4n``, 8-bit two's complement
   * - 0x40
     - ITER
     - RW
     - 2:0
     - 3
     - BP iterations, 1 to 4
   * - 0x44
     - CTRL
     - W
     - 0
     - 0
     - LOAD. Writing 1 copies all 16 staging priors to the active priors in one cycle. Reads return 0
   * - 0x48
     - STATUS
     - RO
     - 5:0
     - 0
     - Bit 0 a window is decoding, bit 1 a window is pending, bit 2 the core is in reset, bit 3 the last window was skipped, bit 4 the last window was reduced, bit 5 the last window was ended by the deadline. Bit 0 is set from cycle ``c0 + 1`` to ``c1 + 2``, and bit 1 from the cycle after a window becomes pending to ``c0 + 2``
   * - 0x4C
     - WINDOWS
     - RO
     - 31:0
     - 0
     - Windows whose last mask has been taken
   * - 0x50
     - CUT
     - RO
     - 31:0
     - 0
     - Windows whose growth the budget guard cut, counted at the cut, before the window's masks. Such a window's masks come from the edges grown up to the cut, and an odd cluster left at the cut keeps one event unmatched
   * - 0x54
     - STALLS
     - RO
     - 31:0
     - 0
     - Stall cycles of the syndrome stream
   * - 0x58
     - LAST_TIME
     - RO
     - 15:0
     - 0
     - Time of the last window in ``core_clk`` cycles, ``c1 - c0 + 2`` for a window started in cycle ``c0`` whose last mask is taken in cycle ``c1`` (specification, section Window and ingest)
   * - 0x5C
     - MAX_TIME
     - RO
     - 15:0
     - 0
     - Largest window time since the core reset
   * - 0x60 to 0x6C
     - ACTIVE0 to ACTIVE3
     - RO
     - 31:0
     - 0x37373737
     - Active priors, class ``4r + b`` in byte ``b`` of ACTIVE\ ``r``
   * - 0x70
     - SKIPPED
     - RO
     - 31:0
     - 0
     - Windows whose decode was skipped
   * - 0x74
     - REDUCED
     - RO
     - 31:0
     - 0
     - Reduced windows, which ran fewer iterations than their copy of ITER
   * - 0x78
     - BUDGET
     - RW
     - 13:0
     - 0x26AC (9,900)
     - Window budget in ``core_clk`` cycles, 4,245 to 9,900. Every window ends within its copy of BUDGET cycles of its start (specification, section Window deadline)
   * - 0x7C
     - DEADLINE
     - RO
     - 31:0
     - 0
     - Windows ended by the deadline
   * - 0x80
     - ID
     - RO
     - 31:8, 3:0
     - 0x55462400
     - Bits 31 to 16 DESIGN, 0x5546 (the ASCII of "UF"). Bits 15 to 8 REVISION, 0x24 for release 2.4 and 0x23 for release 2.3, with the major number in bits 15 to 12 and the minor number in bits 11 to 8. Bits 3 to 0 METAL, the metal revision, 0 in both

A write to ITER whose byte 0 holds 1 to 4 sets the count. The whole of byte 0 is checked, so any other value, such as 0, 5 or 9, leaves ITER unchanged and gets SLVERR. A write to BUDGET with both strobes set whose bits 15 to 0 hold 4,245 to 9,900 sets the budget, and bits 31 to 16 are ignored. The whole of bits 15 to 0 is checked, so any other value, such as 0, 4,244, 9,901 or 16,383, leaves BUDGET unchanged and gets SLVERR. The lower end is the longest a window can take when the deadline fires in the first cycle of its growth, so every window keeps within any BUDGET that the port takes. The upper end is the 9,900 cycles that the budget guard plans every window to, at which a stream of open windows never falls behind. A write to a read-only register, ID included, gets SLVERR and changes nothing, whatever its strobes and data. Any access to an address that the table does not list, such as 0x84 to 0xFC, also gets SLVERR, and such a read returns 0. Every other access gets OKAY. DESIGN and REVISION are fixed in the RTL. METAL is driven by tie cells, so a metal-only revision can change it without new base layers.

STATUS bits 3 to 5, SKIPPED, REDUCED, DEADLINE, WINDOWS, LAST_TIME and MAX_TIME all take their new values at the end of the window, in the cycle two after its last mask is taken, so a read never sees one of them updated without the others. Bits 3 to 5 describe that window and hold until the next window ends. A window is reduced when it runs fewer iterations than the copy of ITER that it took at its start. A skipped window sets bit 3, clears bits 4 and 5 and counts in SKIPPED alone, never in REDUCED, CUT or DEADLINE. A reduced window sets bit 4, clears bit 3 and can also count in CUT. A window ended by the deadline sets bit 5, clears bit 3 and counts in DEADLINE, never in SKIPPED. It sets bit 4 and counts in REDUCED when it is reduced, and it can also count in CUT. A window that runs its whole ITER copy clears bits 3 and 4, and a window that the deadline does not end clears bit 5.

WINDOWS, CUT, STALLS, SKIPPED, REDUCED and DEADLINE wrap at 2\ :sup:`32`, and LAST_TIME and MAX_TIME hold at 65,535. These counters and STATUS belong to the core, so a core reset clears them. From the fourth ``core_clk`` rising edge after ``rst_n`` falls they read 0 and STATUS reads 0x4. A read taken earlier can return values from before the reset. The priors, the active priors, ITER and BUDGET belong to the register port, so only a register-port reset restores them.

The sequencer copies the active priors, ITER and BUDGET at the end of a window's start cycle ``c0``, the cycle in which it takes the pending window, one cycle before the window's decode starts. The window uses that copy throughout. To change the priors, write the staging registers in any order and then write LOAD, so that every window uses 16 priors of one set.

Resets
======

The minimum reset lengths are given in the specification, section Resets.

.. list-table:: Ports during and after a reset
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - While applied
     - After it ends
   * - ``rst_n``
     - ``syn_ready`` and ``corr_valid`` are low, from the third ``core_clk`` rising edge after ``rst_n`` falls at the latest. The held rounds and the window in progress are lost. The register port keeps working.
     - The first round is taken as a first round of a shot. ``syn_ready`` rises by the third ``core_clk`` rising edge after ``rst_n`` rises.
   * - ``s_axi_aresetn``
     - From the third ``axi_clk_out`` rising edge after ``s_axi_aresetn`` falls at the latest, the port takes no transfer, and ``awready``, ``wready``, ``bvalid``, ``arready`` and ``rvalid`` are low. A transfer taken before then is dropped without a response. The core goes on decoding.
     - A transfer offered from the first ``axi_clk_out`` cycle after ``s_axi_aresetn`` rises is taken by the third rising edge of ``axi_clk_out`` after the rise.

The ``axi_clk_out`` period that ends at the fifth ``core_clk`` rising edge after ``rst_n`` falls can stretch to three ``core_clk`` cycles, and the clock never stops.

Where requests meet
===================

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Two growth lanes on one edge word in one step
     - Both updates land, one after the other. When they are the two halves of one edge, because both ends grow, the edge gains two half-edges. The result does not depend on which lane goes first.
   * - Two lanes on one bank, or two unions on one cluster
     - Served one at a time in rotating order. The order is free, and the masks and counters are the same for every order.
   * - A register write while a window decodes
     - Takes effect at the next window start. A write taken in the cycle in which a decode starts also waits for the next window.
   * - A write and a read of one register taken in the same cycle
     - The read returns the value from before the write.
   * - AW and W offered in different cycles
     - The half that comes first is taken and held. The write takes effect, and ``bvalid`` rises, in the cycle after the other half is taken.
   * - Staging priors written and LOAD
     - The staging registers never reach BP by themselves. LOAD copies all 16 to the active priors at once, and the next window to start uses them.
   * - ITER written as 0 or above 4
     - Ignored, with SLVERR. ITER keeps its value.
   * - BUDGET written with both strobes and a value below 4,245 or above 9,900
     - Ignored, with SLVERR. BUDGET keeps its value.
   * - BUDGET written with only one of ``wstrb[0]`` and ``wstrb[1]`` set
     - Ignored, with OKAY. BUDGET keeps its value.
   * - A round with the first-round marker while rounds are held
     - Only the event reference is reset. The held rounds stay, and no window closes.
   * - A round with the last-round marker
     - Closes the window. Nothing more is taken until that window starts to decode.
   * - A round with both markers
     - A shot of one round.
   * - The last-round marker on the 22nd held round
     - The window closes and commits all 22 rounds.
   * - A round offered while 22 rounds are held or a closing window waits
     - Waits with ``syn_ready`` low and is counted in STALLS. No round is lost.
   * - A core reset during a correction transfer
     - ``corr_valid`` drops without waiting for ``corr_ready``, and the rest of the window is lost. You must discard every mask received since the last mask with ``corr_last``.
   * - A first round after a core reset without the first-round marker
     - The reference is zero after the reset, so the round behaves as a first round.
   * - A core reset during an AXI transfer
     - The transfer completes. From the fourth ``core_clk`` rising edge after ``rst_n`` falls, WINDOWS, CUT, STALLS, LAST_TIME, MAX_TIME, SKIPPED, REDUCED and DEADLINE read 0 and STATUS reads 0x4. A read taken earlier can return values from before the reset.
   * - An AXI transfer during a register-port reset
     - From the third ``axi_clk_out`` rising edge after ``s_axi_aresetn`` falls at the latest, the port takes no transfer. A transfer taken before then is dropped without a response. The master must offer it again after the reset.
   * - A register-port reset while a window decodes
     - The window keeps its copies. The next window to start uses the reset values.
   * - A window whose event count passes the likely limit of its ITER copy
     - Runs the largest count ``n`` up to the ITER copy ``N`` whose likely limit holds the event count, else ``min(N, 2)`` iterations if the count is within the skip limit, else is skipped with all-zero masks (specification, section Overload check). With ITER at 1 or 2 a window is therefore never reduced. The decision depends only on the event count, the rounds held and committed and the ITER copy.
