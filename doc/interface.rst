Interface
=========

The block has one sample input port, one output port to the detector, an APB3
slave and test ports. The function behind them is specified in :doc:`plan`.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - west
     - core clock, 1.0 GHz, below the PLL keep-out
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, active low, synchronized inside
   * - ``adc_valid``
     - in
     - 1
     - west
     - the beat on ``adc_a_data`` and ``adc_b_data`` is valid
   * - ``adc_a_data``, ``adc_b_data``
     - in
     - 36 each
     - west
     - six 6-bit samples of reader A or B, sample 0 (earliest) in bits 5:0
   * - ``det_a_valid``, ``det_b_valid``
     - out
     - 4 each
     - east
     - slot valids, packed from slot 0
   * - ``det_a_data``, ``det_b_data``
     - out
     - 40 each
     - east
     - four 10-bit interpolated samples, slot ``s`` in bits ``10s+9:10s``
   * - ``pclk``
     - in
     - 1
     - south
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - south
     - APB reset, active low, synchronized inside
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - south
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - south
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - south
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - south
     - read data, valid with ``apb_pready``
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - south
     - transfer end and error response
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - south
     - scan shift enable; test mode (clock gates open, resets from pins)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - south
     - scan chains; chains 0 to 11 run through the lanes

The sample port has no backpressure and takes a beat in every cycle. The
outputs of an issued beat appear together, at edge ``A+12`` of the stage table
in :doc:`plan`, and every valid is low in the other cycles. Port timing is
budgeted against the mean clock arrival at the port registers: 400 ps of input
delay on ``adc_*``, 500 ps of output delay on ``det_*``, and 4.0 ns in and
4.5 ns out on ``apb_*``.

APB transfers
-------------

Every register lives in the core domain. The APB side passes each transfer
to the core with a four-phase request and acknowledge handshake and holds
``apb_pready`` low until the core has acknowledged it, so every transfer has
wait states. A transfer ends with ``apb_pslverr`` and has no effect when:

- its address is not in the map below, or it writes a read-only register;
- it accesses a coefficient bank of a running reader (``RUN_A`` or ``RUN_B``
  set), or reads one with ``BANK_LANE`` above 5;
- the core is in reset when the transfer starts, or enters reset before it
  acknowledges the transfer.

A transfer that the core acknowledged before a core reset ends normally, with
the value read, because the held read data has no reset. While ``presetn`` is
low, ``apb_pready`` and ``apb_pslverr`` are low, and from the third
``pclk`` edge after it falls no transfer is taken. A transfer that starts
in the synchronizer's two cycles may still be taken, and the core then
completes it intact, although the bus sees no response to it. An APB reset
during a transfer abandons it, and the core completes at most the one
access that it had already taken. A reset of either domain alone returns
both sides of the handshake to idle, and no transfer is made afterwards
that the bus did not request.

The core refuses a request that it sees during its reset or within 32 core
cycles after the reset ends, and holds the refusal until the request drops, so
a refusal never races the request. A transfer that starts within four
``pclk`` cycles after ``rst_n`` rises can therefore end with ``apb_pslverr``
and no effect. One that starts later ends normally.

Registers
---------

Addresses are byte addresses. Reads of unused bits return 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - ``CTRL``
     - rw
     - [0] ``RUN_A`` (0), [1] ``RUN_B`` (0), [2] ``LMS_EN_A`` (0),
       [3] ``LMS_EN_B`` (0)
   * - 0x004
     - ``ID``
     - ro
     - [31:16] 0x5452, [15:8] ``EQ_TAPS``, [7:4] release level (0 release 1.1,
       1 release 1.2 and 1.2.1, 2 the delay hold), [3:0] revision (0 base, 1 drop); at
       14 taps release 1.2 reads 0x54520E10 (base) and 0x54520E11 (drop),
       release 1.1 0x54520E00 and 0x54520E01
   * - 0x008
     - ``PERIOD_A``
     - rw
     - [15:0] nominal samples per bit, 13 fraction bits (0x4000)
   * - 0x00C
     - ``PERIOD_B``
     - rw
     - as ``PERIOD_A``
   * - 0x010
     - ``LOOP_GAIN``
     - rw
     - [3:0] ``KP`` (6), [11:8] ``KI`` (12), working values in :doc:`plan`,
       Equalizer adaptation
   * - 0x014
     - ``TARGET_A``
     - rw
     - [9:0] ``t1`` (128), [25:16] ``t2`` (256), both signed
   * - 0x018
     - ``TARGET_B``
     - rw
     - as ``TARGET_A``
   * - 0x01C
     - ``LMS_CFG``
     - rw
     - [3:0] ``MU`` (8), [7:4] ``MAIN_TAP`` (5), [23:8] ``LMS_PERIOD`` (256),
       working values in :doc:`plan`, Equalizer adaptation
   * - 0x020
     - ``INTEG_A``
     - ro
     - [23:0] loop integrator of reader A, sign-extended to 32 bits
   * - 0x024
     - ``INTEG_B``
     - ro
     - as ``INTEG_A``
   * - 0x028
     - ``BANK_LANE``
     - rw
     - [2:0] lane whose banks are read (0)
   * - 0x030
     - ``ASYM_THRESH``
     - rw
     - final revision only: [10:0] threshold ``θ`` of reader A (81),
       [26:16] of reader B (81), unsigned, in units of ``x^2``
   * - 0x034
     - ``ASYM_GAIN_A``
     - rw
     - final revision only: [15:0] gain accumulator ``G`` of reader A,
       signed (0); the lanes use ``G >>> 8`` held within -64 to 63
   * - 0x038
     - ``ASYM_GAIN_B``
     - rw
     - as ``ASYM_GAIN_A``, for reader B
   * - 0x03C
     - ``ASYM_CFG``
     - rw
     - final revision only: [5:0] offset ``c`` of reader A (0), [13:8] of
       reader B (0), both signed; [18:16] ``STEP`` (1); [24] ``ASYM_EN_A``
       (0), [25] ``ASYM_EN_B`` (0)
   * - 0x040 + 4i
     - ``TAP_A[i]``
     - rw
     - [9:0] master tap ``i`` of reader A, ``i`` below ``EQ_TAPS``
       (256 for ``i`` = 5, else 0)
   * - 0x080 + 4i
     - ``TAP_B[i]``
     - rw
     - as ``TAP_A``
   * - 0x800 to 0x9FF
     - bank window
     - rw
     - coefficient banks, see below

In the base revision the addresses 0x030 to 0x03C are unmapped. Reads of
``ASYM_GAIN_A`` and ``ASYM_GAIN_B`` return ``G`` in bits 15:0, not sign
extended. A write of ``G`` is taken as written. A value outside -16384 to
16383 stands until the next update brings it back within that range. Until
then the lanes correct with ``a = 63`` above that range and ``a = -64`` below
it, the same as at the nearest limit. For example, a write of 0x7F00 reads
back as 0x7F00 and gives the lanes 63.

Bank window: address bit 8 selects the reader (0 for A), bits 7:3 the phase
and bit 2 the half. Half 0 holds ``c0`` in bits 9:0 and ``c1`` in bits 19:10,
half 1 holds ``c2`` and ``c3`` the same way. A write of half 0 is held in the
block. A write of half 1 writes the whole word, the held half 0 with it, to
that phase of the reader's bank in all six lanes, so half 0 must be written
first. The block holds one half 0 for the whole window, and a write of half 1
takes the last one written, whatever its reader and phase. A read of either
half reads the word from lane ``BANK_LANE``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - APB access to a running reader's coefficient bank
     - ``apb_pslverr``, no effect; the bank is used only by the interpolator
   * - APB write to a tap register in the cycle in which a round updates the
       master taps
     - the APB value is kept
   * - a change of the master taps during a sweep
     - a new sweep follows the current one, so the lanes end with the last
       values
   * - bank read and accumulator read of one lane in one cycle
     - separate return ports (``ib_rdata``, ``acc_a_data`` and
       ``acc_b_data``), so the order is free
   * - history RAM read and write in one cycle, same word
     - different slots; the read slot is unchanged by the masked write, so
       the order is free
   * - APB write to ``ASYM_GAIN_A`` or ``ASYM_GAIN_B`` in the cycle in which
       the adaptation updates ``G`` (final revision)
     - the APB value is kept
   * - APB write to an asymmetry register while the readers run (final
       revision)
     - taken; the lanes use a new ``G`` or ``c`` for the corrections three
       edges after the write, and a new ``θ``, ``STEP`` or enable from the
       next term or update on
   * - APB read acknowledged just before a core reset
     - ends normally with the value read
   * - APB access during a core reset, or before the core acknowledged it
     - ``apb_pslverr``, no effect
   * - APB access during an APB reset
     - not taken (``apb_pready`` low)
   * - access in the first cycle after a reset ends
     - see "APB transfers" above
   * - ``adc_valid`` during a core reset
     - the beat is dropped; beat numbering restarts after the reset

Lane ports
----------

Every lane port except ``clk``, ``scan_en``, ``test_mode`` and the scan ports
is registered at the lane's edge, with nothing but buffers between a pin and
its flop, so every transfer between levels or between lanes takes one whole
cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - core clock, synchronous reset from the top's synchronizer
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, out
     - 1, 1, 2, 2
     - test
   * - ``cfg_lane_id``
     - in
     - 3
     - lane number, tied at the top
   * - ``smp_valid``, ``smp_a``, ``smp_b``
     - in
     - 1, 36, 36
     - registered sample bus
   * - ``ph_a_valid``, ``ph_a_phase``, ``ph_b_valid``, ``ph_b_phase``
     - in
     - 1, 5, 1, 5
     - bit instant and phase of the issued beat
   * - ``ip_a_valid``, ``ip_a_data``, ``ip_b_valid``, ``ip_b_data``
     - out
     - 1, 10, 1, 10
     - interpolated sample
   * - ``err_a_valid``, ``err_a_sign``, ``err_b_valid``, ``err_b_sign``
     - in
     - 6 each
     - error sign of each position of the issued beat
   * - ``eqw_en``, ``eqw_reader``, ``eqw_tap``, ``eqw_value``
     - in
     - 1, 1, 4, 10
     - tap copy from the master taps
   * - ``acc_rd``, ``acc_tap``
     - in
     - 1, 4
     - read and restart of one accumulator of both readers
   * - ``acc_a_data``, ``acc_b_data``
     - out
     - 18 each
     - accumulator read data
   * - ``ib_en``, ``ib_write``, ``ib_reader``, ``ib_addr``, ``ib_wdata``
     - in
     - 1, 1, 1, 5, 40
     - coefficient bank access
   * - ``ib_rdata``
     - out
     - 40
     - bank read data
   * - ``ring_l_in``, ``ring_l_out``
     - in, out
     - 20 each
     - ``y`` of lane ``k-1`` in; own ``y`` out to lanes ``k-1`` and ``k-2``;
       reader A in bits 9:0
   * - ``ring_r_in1``, ``ring_r_in2``, ``ring_r_out``
     - in, in, out
     - 20 each
     - ``y`` of lanes ``k+1`` and ``k+2`` in; own ``y`` out to lane ``k+1``
   * - ``asym_a_gain``, ``asym_b_gain``, ``asym_a_dc``, ``asym_b_dc``
     - in
     - 8, 8, 6, 6
     - gain ``a`` and offset ``c`` of the asymmetry correction; unread in
       the base. The top drives ``a`` within -64 to 63, so bit 7 of each
       gain only repeats bit 6 and the final revision's lane leaves it
       unread
   * - ``asym_a_term``, ``asym_b_term``
     - out
     - 4 each
     - magnitude ``r`` of the lane's read-back sample, for the asymmetry
       update; 0 in the base

Bank access timing inside the lane: the request registers take ``ib_*`` one
edge after the top drives it, the macro takes it at the next edge, and
``ib_rdata`` is registered at the edge after that, three edges after the top
drove the request.
