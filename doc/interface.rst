Mapusa-LIN interface
====================

Mapusa-LIN takes three interferometer channels and one measurement channel from
the ADC interface, one sample per channel per cycle, and sends the resampled
measurement channel to the range FFT. Configuration and status use an AXI4-Lite
slave on a clock that the block divides from its own and forwards. The data
path and its formats are specified in the plan (doc/plan.rst).

Ports
-----

Budgets are the specification's, at the slow corner, against the mean clock
arrival at the block's registers (ADC and FFT) or against the forwarded clock
at its pin (AXI).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget
     - description
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 115 MHz, south-west corner
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - asynchronous, synchronized
     - core reset, active low
   * - ``adc_valid``
     - in
     - 1
     - ``clk``
     - input 3.9 ns
     - one sample on every channel
   * - ``adc_sweep_start``
     - in
     - 1
     - ``clk``
     - input 3.9 ns
     - this sample is sample 0 of a sweep; read only with ``adc_valid``
   * - ``adc_ref_s_i``, ``adc_ref_s_q``
     - in
     - 12 each
     - ``clk``
     - input 3.9 ns
     - short arm, signed
   * - ``adc_ref_m_i``, ``adc_ref_m_q``
     - in
     - 12 each
     - ``clk``
     - input 3.9 ns
     - medium arm, signed
   * - ``adc_ref_l_i``, ``adc_ref_l_q``
     - in
     - 12 each
     - ``clk``
     - input 3.9 ns
     - long arm, signed
   * - ``adc_meas_i``, ``adc_meas_q``
     - in
     - 12 each
     - ``clk``
     - input 3.9 ns
     - measurement channel, signed
   * - ``fft_valid``
     - out
     - 1
     - ``clk``
     - output 4.3 ns
     - a word is offered
   * - ``fft_last``
     - out
     - 1
     - ``clk``
     - output 4.3 ns
     - the word is output ``L - 1`` of its frame
   * - ``fft_data``
     - out
     - 32
     - ``clk``
     - output 4.3 ns
     - I in [31:16], Q in [15:0], signed Q12.4
   * - ``fft_ready``
     - in
     - 1
     - ``clk``
     - input 4.3 ns
     - the FFT takes the word
   * - ``s_axi_aclk``
     - out
     - 1
     -
     -
     - AXI clock, 57.5 MHz, forwarded
   * - ``s_axi_aresetn``
     - in
     - 1
     - ``s_axi_aclk``
     - asynchronous, synchronized
     - AXI domain reset, active low
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 8 each
     - ``s_axi_aclk``
     - input 7.0 ns
     - byte address; bits [1:0] are ignored
   * - ``s_axi_awprot``, ``s_axi_arprot``
     - in
     - 3 each
     - ``s_axi_aclk``
     - input 7.0 ns
     - ignored
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_bready``, ``s_axi_arvalid``, ``s_axi_rready``
     - in
     - 1 each
     - ``s_axi_aclk``
     - input 7.0 ns
     -
   * - ``s_axi_wdata``
     - in
     - 32
     - ``s_axi_aclk``
     - input 7.0 ns
     -
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``s_axi_aclk``
     - input 7.0 ns
     - byte enables
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid``
     - out
     - 1 each
     - ``s_axi_aclk``
     - output 7.0 ns
     -
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2 each
     - ``s_axi_aclk``
     - output 7.0 ns
     - OKAY (0), or DECERR (3) for an unmapped address
   * - ``s_axi_rdata``
     - out
     - 32
     - ``s_axi_aclk``
     - output 7.0 ns
     -
   * - ``irq``
     - out
     - 1
     - ``s_axi_aclk``
     - output 7.0 ns
     - level, ``STATUS & IRQ_MASK`` not zero
   * - ``test_mode``
     - in
     - 1
     - static
     - 25% of the test period
     - 1 in capture and shift
   * - ``scan_en``
     - in
     - 1
     - static
     - 25% of the test period
     - 1 in shift
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - 25% of the test period
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - 25% of the test period
     - chain outputs; low in the RTL

Sweep input
-----------

The ADC interface presents one sample on every channel in each cycle with
``adc_valid`` high. There is no back-pressure. ``adc_sweep_start`` marks sample
0 of a sweep and is ignored without ``adc_valid``. A sweep is exactly 1,024
valid samples. Gaps (``adc_valid`` low) may occur anywhere, and the laser's
retrace gives 64 cycles between the last sample of one sweep and the start of
the next. A shorter retrace is allowed and leaves less of the frame budget.
The error cases (a short sweep, extra samples, a faded sample 0) are
listed in the plan under "Sweep errors".

The phase word of sample n is written 22 cycles after the input register
captures it, so the frame of a sweep can start 23 cycles after its last sample
is on the pins, whatever ``adc_valid`` does in between.

FFT stream
----------

Each frame is ``L`` words, ``L`` being ``OUT_LEN`` limited to 1 .. 1,024, with
``fft_last`` on word ``L - 1``. A word is transferred in a cycle in which
``fft_valid`` and ``fft_ready`` are both high. While ``fft_valid`` is high and
``fft_ready`` low, ``fft_valid``, ``fft_last`` and ``fft_data`` hold.
``fft_valid`` does not wait for ``fft_ready``. Frames follow each other in
sweep order, and a discarded sweep gives no frame.

Frame budget
------------

Back-to-back sweeps complete every 1,088 cycles, and the resampler must
release its read bank within that time or the next sweep is discarded as an
overrun. Counted from the swap, a frame of ``L`` words takes
``S_0 + n_0 + L + s`` cycles up to its release. ``n_0`` is the number of odd
sample indices ``x >= 3`` with ``P[x] <= GRID_OFFSET`` (the walk skips two
samples a cycle), and ``s`` counts the cycles in which an emit waits on the
output FIFO. The figures were measured on the RTL by the testbench and
the resampler's unit runs, with each grid step spanning at most two samples.

.. list-table::
   :header-rows: 1

   * - figure
     - ``TAPS`` 2 and 3
     - ``TAPS`` 4 to 6
   * - start-up ``S_0``
     - 6 cycles
     - 7 cycles
   * - largest lead-in ``n_0`` for ``L = 1,024``
     - 58 cycles
     - 57 cycles
   * - ``GRID_OFFSET`` limit for ``L = 1,024``
     - below ``P[119]``
     - below ``P[117]``
   * - tolerated ``fft_ready`` stall at that limit, one unbroken run
     - 20 cycles (``TAPS = 2``)
     - 18 cycles (``TAPS = 4``)

A smaller ``GRID_OFFSET`` or a shorter frame leaves the difference as further
stall tolerance. The block is built with ``TAPS = 2``. The last sample of a
sweep on the pins is followed by the first word of its frame 99 cycles later
at the largest ``GRID_OFFSET`` (22 cycles of write side, the swap, ``S_0``, the
lead-in, and ``12 + TAPS - 1`` cycles from the walk's emit decision to
``fft_valid``). Each further tap adds a cycle (100 at ``TAPS = 3``, 101 at
``TAPS = 4``, 103 at ``TAPS = 6``).

Register map
------------

All registers are 32 bits. Reserved bits read 0 and ignore writes. Reads of
unmapped addresses (0x34 and above) return 0, writes to them are ignored, and
both get a DECERR response (3). Every other access gets OKAY (0), writes to
read-only registers included. Byte enables apply to every writable field.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4C494E01
     - block identifier and version 1
   * - 0x04
     - ``CTRL``
     - RW
     - 0x00000000
     - [0] ``ENABLE``: sweep starts are accepted
   * - 0x08
     - ``R_MS``
     - RW
     - 0x00040000
     - [23:0] medium over short delay ratio, Q8.16
   * - 0x0C
     - ``R_LM``
     - RW
     - 0x00040000
     - [23:0] long over medium delay ratio, Q8.16
   * - 0x10
     - ``MAG_MIN``
     - RW
     - 0x00000040
     - [13:0] magnitude below which an arm's sample counts as faded
   * - 0x14
     - ``GRID_OFFSET``
     - RW
     - 0x00000000
     - [31:0] first grid target, signed Q16.16 long turns
   * - 0x18
     - ``GRID_STEP``
     - RW
     - 0x00010000
     - [31:0] grid step, unsigned Q16.16 long turns
   * - 0x1C
     - ``OUT_LEN``
     - RW
     - 0x00000400
     - [10:0] words per frame; 0 acts as 1, values above 1,024 as 1,024
   * - 0x20
     - ``STATUS``
     - W1C
     - 0x00000000
     - sticky bits, below
   * - 0x24
     - ``IRQ_MASK``
     - RW
     - 0x00000000
     - [8:0] ``irq`` enables, one for each ``STATUS`` bit
   * - 0x28
     - ``FRAME_COUNT``
     - RO
     - 0x00000000
     - [31:0] frames started since ``rst_n``, wrapping
   * - 0x2C
     - ``DISCARDS``
     - RO, write clears
     - 0x00000000
     - [15:0] ``SHORT_SWEEP`` count, [31:16] ``OVERRUN`` count
   * - 0x30
     - ``FAULTS``
     - RO, write clears
     - 0x00000000
     - [15:0] ``START_FADE`` count, [31:16] ``EXTRA_SAMPLES`` count

``STATUS`` bits:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - set when
   * - 0
     - ``FADE_S``
     - a short-arm sample after sample 0 is below ``MAG_MIN`` and its step is repeated
   * - 1
     - ``FADE_M``
     - a medium-arm sample after sample 0 is below ``MAG_MIN``
   * - 2
     - ``FADE_L``
     - a long-arm sample after sample 0 is below ``MAG_MIN``
   * - 3
     - ``START_FADE``
     - any arm is below ``MAG_MIN`` at sample 0; the sweep is discarded
   * - 4
     - ``SHORT_SWEEP``
     - a sweep start came before sample 1,023 of the running sweep
   * - 5
     - ``EXTRA_SAMPLES``
     - a valid sample came after sample 1,023 and before the next sweep start
   * - 6
     - ``OVERRUN``
     - a sweep completed while the resampler held the read bank
   * - 7
     - ``AXIS_RANGE``
     - a sample's axis left the supported range
   * - 8
     - ``GRID_RANGE``
     - an output used a clamped tap, ``j`` or ``mu``

The counters saturate at 65,535. A write to ``DISCARDS`` or ``FAULTS`` clears
both of its counters, whatever the data and byte enables.

Configuration takes effect
--------------------------

The write side takes ``CTRL``, ``R_MS``, ``R_LM`` and ``MAG_MIN`` at each sweep
start, and the resampler takes ``GRID_OFFSET``, ``GRID_STEP`` and ``OUT_LEN`` at
each frame start (the edge after the swap). A write during a sweep or a frame changes nothing in it, and
the new value is used from the next sweep or frame. A write whose response has
been sent takes effect at any sweep or frame start at least 2 ``clk`` cycles
later.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - hardware sets a ``STATUS`` bit in the cycle in which a write clears it
     - the bit stays set
   * - a counter increments in the cycle in which a write clears it
     - the counter reads 1 afterwards
   * - a counter is read while it increments
     - the read returns the value before or after the increment, never a mix,
       because both are in one synchronous domain
   * - a read and a write of the same register
     - both are served; a read returns the value at its AR handshake, before a
       write that acts in that cycle
   * - AW before W, or W before AW
     - the slave holds the one that came first; the write acts when both are
       in, and B follows in the next cycle
   * - a new address while B or R is pending
     - ``awready`` or ``arready`` stays low until the response is taken
   * - a configuration write during a sweep or a frame
     - used from the next sweep start or frame start
   * - ``rst_n`` during an AXI transfer
     - ``s_axi_aclk`` stops, the transfer freezes and completes after the
       clock restarts; configuration registers keep their values; status,
       counters and ``FRAME_COUNT`` read 0 afterwards; ``irq`` keeps its last
       value while the clock is stopped and follows ``STATUS`` again from the
       first ``s_axi_aclk`` edge after the restart
   * - ``rst_n`` during a sweep or frame
     - the sweep and the frame are lost; ``fft_valid`` is low from the second
       ``clk`` edge after ``rst_n`` falls until the next frame
   * - ``s_axi_aresetn`` during an AXI transfer
     - the transfer is dropped, all AXI outputs go idle, and no ready is high
       until the reset is released
   * - ``s_axi_aresetn`` during a sweep or frame
     - the core finishes both with the configuration that it latched;
       configuration registers return to their reset values at the third
       ``s_axi_aclk`` edge after ``s_axi_aresetn`` falls (after ``rst_n``, the
       third after ``s_axi_aclk`` restarts); status and counters keep their
       values
   * - ``s_axi_aresetn`` within three ``s_axi_aclk`` edges before a sweep
       start or a frame start
     - the write side or the resampler latches either all old or all reset
       values, and a sweep start that meets the reset values is ignored
       because ``ENABLE`` resets to 0
   * - a sweep completes in the cycle in which the resampler releases its bank
     - the release counts: the banks swap and the frame starts
