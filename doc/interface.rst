Revati-TVR interface
====================

Revati-TVR is seen from outside through its top-level ports (tvr_top) and its
register map. The hardened partition (tvr_part) has its own ports, which only
the top level drives. Every rule that a testbench needs to check the block is
given here or in the specification (see *Revati-TVR specification*), once.

Top-level ports
---------------

All ports use Metal1 to Metal5. "Edge" is the die edge that carries the pin.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 40 10

   * - Port
     - Dir
     - Width
     - Timing
     - Edge
   * - clk_core
     - in
     - 1
     - core clock, 120 MHz
     - north
   * - rst_core_n
     - in
     - 1
     - asynchronous, active low
     - north
   * - clk_svo
     - in
     - 1
     - servo clock, 40 MHz, may stop
     - north
   * - rst_svo_n
     - in
     - 1
     - asynchronous, active low
     - north
   * - svo_band0, svo_band1
     - in
     - 8 each
     - clk_svo, input delay 10.0 ns, unsigned samples
     - north
   * - clk_adc0 to clk_adc3
     - in
     - 1 each
     - sample clock of quad N, 90 or 60 MHz, may stop
     - west (0, 2), east (1, 3)
   * - rst_adc0_n to rst_adc3_n
     - in
     - 1 each
     - asynchronous, active low
     - west (0, 2), east (1, 3)
   * - adc0_data to adc3_data
     - in
     - 64 each
     - clk_adcN, input delay 5.0 ns; track 8N+i in bits 8i+7 to 8i, two's complement
     - west (0, 2), east (1, 3)
   * - reg_req
     - in
     - 1
     - asynchronous request, four-phase
     - north
   * - reg_write, reg_addr, reg_wdata
     - in
     - 1, 8, 32
     - asynchronous, held while reg_req is high
     - north
   * - reg_ack
     - out
     - 1
     - clk_core register
     - north
   * - reg_rdata
     - out
     - 32
     - clk_core register, stable while reg_ack is high
     - north
   * - irq
     - out
     - 1
     - clk_core register, active high
     - north
   * - wbus_in
     - in
     - 144
     - clk_core, input delay 3.8 ns
     - north
   * - wbus_out
     - out
     - 144
     - clk_core, output delay 3.8 ns
     - south
   * - det0_data to det3_data
     - out
     - 64 each
     - clk_core, output delay 4.2 ns; track 8N+i in bits 8i+7 to 8i
     - south
   * - det0_valid to det3_valid
     - out
     - 1 each
     - clk_core, output delay 4.2 ns
     - south
   * - scan_en, test_mode
     - in
     - 1 each
     - static in each mode (0 in func, 1 in shift)
     - north
   * - scan_in
     - in
     - 10
     - clk_test
     - north
   * - scan_out
     - out
     - 10
     - clk_test
     - south

Scan chain N of the top is: 0 to 7, chain (N mod 2) of partition N/2 (0 is
its clk_core chain, 1 its clk_adc chain); 8, the spine's clk_core flops; 9,
the spine's clk_svo flops. scan_out is 0 until scan insertion.

Partition ports
---------------

Every clk_core input of the partition is registered next to its pin, and
every clk_core output comes straight from a register.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 45 12

   * - Port
     - Dir
     - Width
     - Timing and meaning
     - Edge
   * - clk_adc
     - in
     - 1
     - sample clock of the quad
     - outer
   * - rst_adc_n
     - in
     - 1
     - asynchronous, active low
     - outer
   * - adc_data
     - in
     - 64
     - clk_adc, 8 tracks of 8 bits
     - outer
   * - clk_core
     - in
     - 1
     - core clock
     - spine
   * - rst_core_n
     - in
     - 1
     - core reset, already synchronized at the top
     - spine
   * - tbase_gray
     - in
     - 40
     - Gray code of the core time base, from a top register
     - spine, lower half
   * - fit_valid, fit_vel, fit_acc, fit_tref
     - in
     - 1, 32, 32, 40
     - fit broadcast, clk_core
     - spine, upper half
   * - cfg_enable, cfg_delay, cfg_pitch, cfg_nom_period
     - in
     - 1, 9, 32, 18
     - register values, clk_core, quasi-static
     - spine, upper half
   * - det_data, det_valid
     - out
     - 64, 1
     - resampled tracks, clk_core
     - spine, lower half
   * - sts_overrun
     - out
     - 1
     - one-cycle pulse per overrun, clk_core
     - spine
   * - sts_state
     - out
     - 2
     - read-side state: 0 reset, 1 follow, 2 run
     - spine
   * - sts_resume_block
     - out
     - 4
     - block (modulo 16) at which output last resumed
     - spine
   * - sts_period
     - out
     - 18
     - sample period in use, 2^-14 core cycles per sample
     - spine
   * - sts_quad_reset
     - out
     - 1
     - the quad's reset as seen by the read side
     - spine
   * - scan_en, test_mode
     - in
     - 1 each
     - static in each mode
     - spine
   * - scan_in, scan_out
     - in, out
     - 2 each
     - clk_test; chain 0 clk_core, chain 1 clk_adc
     - spine

Register map
------------

reg_addr is a register number. Unlisted numbers read as 0 and ignore
writes. Fields not listed read as 0. Every register is in the clk_core
domain and returns to its reset value on the core reset.

.. list-table::
   :header-rows: 1
   :widths: 8 16 6 40 12

   * - Number
     - Name
     - Access
     - Fields
     - Reset
   * - 0x00
     - ID
     - RO
     - [31:0] 0x54565231
     - 0x54565231
   * - 0x01
     - CTRL
     - RW
     - [0] band0_enable, [1] band1_enable, [3:2] fit_select (0 band 0, 1 band 1, 2 or 3 newest), [7:4] part_enable (bit q for partition q)
     - 0x00000008
   * - 0x02
     - SVO_CFG
     - RW
     - [7:0] threshold of band 0, [15:8] threshold of band 1, [31:16] dead time in clk_svo cycles (values below 48 act as 48)
     - 0x00308080
   * - 0x03
     - FIT_CFG
     - RW
     - [3:0] scale, [31:8] timeout in core cycles
     - 0x01000000
   * - 0x04
     - RD_DELAY
     - RW
     - [8:0] D in samples, stored clamped to 128 .. 256
     - 0x00000080
   * - 0x05
     - PITCH
     - RW
     - [31:0] output pitch in 2^-32 stripes
     - 0x02000000
   * - 0x06
     - IRQ_EN
     - RW
     - [8:0] enables for the STATUS bits
     - 0x00000000
   * - 0x07
     - STATUS
     - RW1C
     - [3:0] overrun (partition q), [5:4] stamp_drop (band), [7:6] lane_clear (band), [8] fit_lost
     - 0x00000000
   * - 0x08 to 0x0B
     - NOM_PERIOD0 to NOM_PERIOD3
     - RW
     - [17:0] nominal sample period of quad q in 2^-14 core cycles per sample
     - 0x00005555
   * - 0x0C
     - STRIPE_PRESET
     - RW
     - [23:0] stripe index that a disabled detector loads
     - 0x00000000
   * - 0x10
     - FIT_STAT
     - RO
     - [7:0] sequence number, [8] band, [9] fit_valid, [22:16] stamps in lane 0, [30:24] stamps in lane 1
     - 0x00000000
   * - 0x11
     - FIT_VEL
     - RO
     - [31:0] fit_vel, 2^-36 stripes per core cycle
     - 0
   * - 0x12
     - FIT_ACC
     - RO
     - [31:0] fit_acc, signed, 2^-56 stripes per core cycle squared
     - 0
   * - 0x13
     - FIT_TREF_LO
     - RO
     - [31:0] fit_tref bits 31 to 0
     - 0
   * - 0x14
     - FIT_TREF_HI
     - RO
     - [7:0] fit_tref bits 39 to 32
     - 0
   * - 0x15
     - TIME_LO
     - RO
     - [31:0] core time bits 31 to 0; the read also copies bits 39 to 32 into TIME_HI
     - 0
   * - 0x16
     - TIME_HI
     - RO
     - [7:0] core time bits 39 to 32, as copied by the last TIME_LO read
     - 0
   * - 0x17
     - COUNTS
     - RO
     - [7:0] stamp drops of band 0, [15:8] of band 1, [23:16] lane clears of band 0, [31:24] of band 1 (each saturating)
     - 0
   * - 0x18 to 0x1B
     - PSTAT0 to PSTAT3
     - RO
     - [17:0] sample period in use, [21:18] resume block, [23:22] read-side state (0 reset, 1 follow, 2 run), [24] quad in reset
     - 0

Each register value reaches the logic that uses it one core edge after the
access edge (two for a partition, whose pins are registered). Fields that
cross into clk_svo (band enables) take two more clk_svo edges.

When requests meet
------------------

* **A register written while its logic runs.** A new fit_select applies from
  the next broadcast load. A new scale is taken by a lane only when a stamp
  enters its empty window. A new timeout applies from the edge after the
  access edge to the idle counts and to fit_valid. A new pitch applies from the next take, and a take
  at the edge after the write still uses the old pitch. A new D applies at
  once to the follow and issue rules. A new nominal period applies at the
  next reset state of the partition's read side. part_enable 0 puts the read
  side into its reset state. SVO_CFG and STRIPE_PRESET must be written only
  while the band is disabled. Otherwise the edge at which a detector sees the
  new value is not specified.
* **A status bit set and cleared in the same cycle.** Setting wins: the bit
  stays 1. A read in the cycle in which a bit is set returns the value before
  that edge, and the next read returns 1.
* **A stamp meeting a busy holding register or lane.** It is dropped and
  counted (COUNTS, STATUS.stamp_drop). The stamps before and after it are
  kept.
* **Both lanes done in the same cycle** with fit_select newest: band 0's fit
  is loaded and band 1's is not.
* **Ports A and B of one SRAM word.** Port B never reads a word within
  LAG_LIMIT of the writer, so the two ports never meet on a word.
* **A take and a period measurement** in the same cycle: the new period is
  used for that take's step.
* **Overrun and a block without velocity** in the same cycle: the overrun is
  reported, and the read side follows from the overrun block.
* **The register port during core reset**: no access is made, and an access
  whose request is still high at the reset release is made at the third
  clk_core edge after the core regions leave reset, because the core reset
  also clears the request synchronizer.
