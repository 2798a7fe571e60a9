Interface
=========

This chapter specifies what is seen at the ports and registers of ``ce_top``
and of its partition ``ce_part``, fully enough to verify either level from it.
The numeric content of pilots, covariances, factors and estimates is defined in
the chapter Arithmetic.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Level
     - Description
   * - ``core_clk``
     - top
     - 983.04 MHz. Partitions, spine, collector, register file, BIST.
   * - ``fabric_clk``
     - top
     - 400 MHz, asynchronous. AHB-Lite slave. In scan mode it is the time base of
       the shift clocks and must be locked to ``test_clk``.
   * - ``test_clk``
     - top
     - 100 MHz, asynchronous. TAP clock (TCK) and scan shift reference.
   * - ``rst_n``
     - both
     - Active-low reset of the core_clk domain.
   * - ``ahb_hresetn``
     - top
     - Active-low reset of the fabric_clk domain.
   * - ``tap_trst_n``
     - top
     - Active-low asynchronous reset of the TAP (TRST*).
   * - ``clk``
     - partition
     - ``core_clk`` in functional, capture and BIST modes, a shift clock in
       shift mode.

Each reset is asserted asynchronously into a two-flop synchronizer of its
domain and released on that domain's clock. All other flops of the domain use
the synchronized reset synchronously, except the TAP, which ``tap_trst_n``
resets asynchronously. A partition registers its ``rst_n`` and hands each unit
its own copy, so the partition's logic enters and leaves reset two cycles after
the port.

In the top, the synchronized core reset passes two registers on every route
before it reaches any logic: a relay for the south strip and one for each
column, then copies beside the logic they reset (the register file; each
column's port and collector stage; each column's pilot spine stage; the
estimate output register, behind column 3's relay). Each column port
registers its copy again for its two partitions. The top's core_clk logic
therefore leaves reset four core_clk edges after ``rst_n`` rises, and
``pil_tready`` rises after the fifth edge. ``pil_tready`` and ``est_tvalid``
are low from the second core_clk edge after ``rst_n`` falls.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - What it resets
     - What keeps running
   * - ``rst_n``
     - 16 core_clk cycles
     - Every core_clk flop: partitions, spine, collector, register file and
       commit state, noise-variance register, BIST controller. After release
       each partition clears both covariance RAMs (256 cycles) before it raises
       ``pil_tready`` or acknowledges a configuration access.
     - The AHB slave. A transfer that is waiting for the core_clk domain ends
       with an ERROR response. Transfers to core_clk registers issued while
       the core domain is in reset or clearing wait; CTRL completes at once.
   * - ``ahb_hresetn``
     - 4 fabric_clk cycles
     - The AHB slave, the fabric side of the configuration bridge and the
       interrupt synchronizer. ``ahb_hreadyout`` is high during reset.
     - Everything in core_clk, registers included. A request already passed to
       the core domain completes there, and its response is dropped. The first
       transfer after release waits until the bridge is idle on both sides.
   * - ``tap_trst_n``
     - 2 ns, with or without ``test_clk`` running
     - The TAP controller (to Test-Logic-Reset), its instruction (IDCODE) and
       the test-control bits, which come up in functional mode with BIST idle.
     - Everything else.

A reset of one domain alone never leaves a port of another domain waiting for
ever, and no port accepts a transfer while the logic behind it is in reset.

Pilot input stream
------------------

AXI4-Stream slave on core_clk, ports ``pil_tvalid``, ``pil_tready``,
``pil_tdata[255:0]``, ``pil_tuser[15:0]`` and ``pil_tlast``. One beat carries one
pilot RE of one antenna group: antenna ``a`` of the group in bits
``32a+31 : 32a`` (real part in the low half). Groups may arrive in any order. A
group's beats of one slot are numbered ``n = 0`` to ``32 * N_RE - 1``.

.. list-table:: ``pil_tuser``
   :header-rows: 1

   * - Bits
     - Top port
     - Partition port
   * - 2:0
     - GROUP, the antenna group and so the partition
     - GROUP
   * - 3
     - SOS, start of slot, set on beat 0 of each group
     - SOS
   * - 4
     - ignored
     - TAKE, valid with SOS: the slot takes the committed settings
   * - 15:5
     - ignored
     - zero

Every slot carries the beats of all eight groups; a slot without a group is
outside this specification.

``pil_tlast`` is set on the last beat of each group's slot. A partition that
sees ``pil_tlast`` on another beat, or misses it on the last beat, sets
``ERR_FRAMING``.

A partition accepts the SOS beat of a slot only when it is idle: the previous
slot's covariance update is finished, no covariance is being cleared and BIST
does not own the RAMs. Until then ``pil_tready`` is low. After a reset or a BIST
run, and after the covariance clear, a partition accepts and discards every
beat until a beat with SOS, so that it joins the stream at the next slot
boundary. A beat with SOS that arrives while the partition still expects beats
of the current slot is taken as the next beat of that slot and sets
``ERR_FRAMING``. A beat without SOS between slots is dropped and sets
``ERR_FRAMING``, while beats dropped after reset or BIST, before the first SOS,
set nothing.

Between SOS beats ``pil_tready`` can fall at any time (for example while a
subband's sums are scaled and written), so the source must follow the
handshake. The top holds its ``pil_tready`` low while the partition addressed by
the waiting beat is not ready.

Estimate output stream
----------------------

AXI4-Stream master on core_clk, ports ``est_tvalid``, ``est_tready``,
``est_tdata[255:0]``, ``est_tuser[31:0]`` and ``est_tlast``. One beat is one
estimate ``h`` of one user, subband and antenna group, with antenna ``a`` in bits
``32a+31 : 32a``.

.. list-table:: ``est_tuser``
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - SUBBAND
   * - 7:5
     - PILOT
   * - 11:8
     - USER
   * - 16:12
     - COV, the covariance index that made the estimate
   * - 17
     - SAT, a saturation occurred in this estimate's computation
   * - 25:18
     - SLOT, the partition's slot count (low 8 bits) at the slot's SOS beat
   * - 28:26
     - GROUP (zero at the partition port, set by the top)
   * - 31:29
     - zero

``est_tlast`` is set on each group's last estimate beat of a slot. A partition
sends its beats in the order given in Arithmetic, section Estimate order. The
top merges the eight partitions' streams round-robin and keeps each
partition's order. Once ``est_tvalid`` is high, the beat is held until
``est_tready``.

Configuration bus (partition)
-----------------------------

The top's configuration bridge drives ``cfg_req``, ``cfg_we``,
``cfg_addr[11:0]`` and ``cfg_wdata[31:0]``, held stable while ``cfg_req`` is high.
The partition answers with ``cfg_ack`` high for exactly one cycle, with
``cfg_rdata`` valid in that cycle. ``cfg_req`` falls in the cycle after the
acknowledge and stays low for at least one cycle. A broadcast raises
``cfg_req`` of all eight partitions together and finishes when all have
acknowledged.

Partition registers
-------------------

Addresses are ``cfg_addr`` word addresses. Unlisted addresses read as zero and
ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - CTRL
     - W
     - 0 FACTOR_START, 1 ERR_CLEAR
   * - 0x001
     - STATUS
     - R
     - 0 BUSY, 1 CLEARING, 2 IN_SLOT, 3 ACTIVE_VALID, 4 ERR_PIVOT, 5 ERR_SAT,
       6 ERR_FRAMING, 7 ERR_SIGMA, 8 ERR_ACCESS, 23:16 SLOT_COUNT
   * - 0x002
     - SHD_SLOT
     - RW
     - 2:0 NRE, 6:4 SHIFT
   * - 0x003
     - SHD_SEED
     - RW
     - 15:0 SEED
   * - 0x004
     - SHD_SIGMA2
     - R
     - 15:0 SIGMA2, last value from the noise-variance broadcast
   * - 0x005 to 0x007
     - ACT_SLOT, ACT_SEED, ACT_SIGMA2
     - R
     - the active copies of 0x002 to 0x004
   * - 0x020 + c
     - SHD_COV[c], c = 0 to 19
     - RW
     - 2:0 PILOT, 3 MEMBER, 4 SERVE, 8:5 USER, 9 LEARN, 10 RESTART
   * - 0x040 + c
     - ACT_COV[c]
     - R
     - the active copy of SHD_COV[c]
   * - 0x800 + 64*mx + e
     - MATRIX[mx][e], mx = 0 to 27, e = 0 to 35
     - RW when idle
     - entry ``e`` of matrix ``mx`` as stored (Arithmetic, section Covariance
       entries)

All registers reset to zero, and keep and return only their defined fields. BUSY is high from the SOS beat until the slot's
covariance update ends, during a FACTOR_START factorization, while clearing and
while BIST owns the RAMs. IN_SLOT is high from the SOS beat until the slot's
last beat is accepted. ACTIVE_VALID is set when an SOS beat with TAKE copies
the settings and is cleared only by reset. SLOT_COUNT counts finished slots. The error flags are
sticky until ERR_CLEAR or reset, and ``stat_error`` is their OR. A read of a
write-only register returns zero, and a write to a read-only register is
ignored.

A covariance entry can be read or written only while the partition is idle. An
access while busy is acknowledged at once, a write is dropped, a read returns
zero, and ERR_ACCESS is set. An access during the clear after reset is held
until the clear ends. FACTOR_START while busy is ignored and sets ERR_ACCESS;
when idle it factors all eight pilots from the active set and the present
covariances, as at a slot start. For FACTOR_START, a partition whose port
has accepted a slot's SOS beat is busy from that beat on, so the slot, and
its copy of the settings with TAKE, is never held behind a factorization.

A partition takes a configuration access ahead of a waiting SOS beat. Its
``pil_tready`` is a register and is low in every cycle that follows a cycle with
``cfg_req`` high. A beat accepted in the cycle ``cfg_req`` rises
is held inside the partition until the access has been acknowledged.

Status and noise variance (partition)
-------------------------------------

``stat_busy`` is STATUS.BUSY and ``stat_done`` is high for one cycle when a slot's
covariance update ends. Both are registered and so follow one cycle late.
``stat_error`` is the OR of the error flags.

``nv_valid`` is high for one cycle with the new noise variance on
``nv_value[15:0]``, which the partition stores in SHD_SIGMA2.

Slot settings and commit
------------------------

The settings of a slot are SHD_SLOT, SHD_SEED, SHD_COV[0..19] in every partition
and the top's SIGMA2. Software writes them through the broadcast window and then
writes COMMIT. The settings take effect together, in every partition, from the
first slot that starts after the commit:

1. COMMIT sets COMMIT_PENDING in the core_clk domain and broadcasts SIGMA2 on
   ``nv_valid`` and ``nv_value``.
2. When the spine passes the first SOS beat of a slot (normally group 0's),
   the top samples COMMIT_PENDING once into TAKE and clears COMMIT_PENDING. A
   TAKE of 1 sets TAKE_IN_FLIGHT. A second SOS beat of a group that has already
   had one starts the next slot.
3. Every group's SOS beat of that slot carries TAKE. A partition that accepts an
   SOS beat with TAKE copies its shadow settings into the active set.
4. TAKE_IN_FLIGHT clears when every SOS beat with TAKE has been accepted by its
   partition. A partition that is still updating its covariances holds its SOS
   beat in the spine, so this can be thousands of cycles after the last SOS beat
   has entered the spine, and after the next slot has started there.

While COMMIT_PENDING or TAKE_IN_FLIGHT is set, a write to a shadow setting
(any write through the broadcast window, or SIGMA2) ends with an AHB ERROR
response and is dropped, so a slot never takes a half-written set. Through a
partition window, writes to 0x002, 0x003 and 0x020 to 0x033 always end with
ERROR, and a write to 0x004 is ignored. A second COMMIT while TAKE_IN_FLIGHT is set
applies to the next slot. Settings that were never committed are never used.
Slots whose SOS beats carry no TAKE reuse the active set.

AHB-Lite register port (top)
----------------------------

32-bit AHB-Lite slave on fabric_clk, ports ``ahb_hsel``, ``ahb_haddr``,
``ahb_hwrite``, ``ahb_htrans``, ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``,
``ahb_hmastlock``, ``ahb_hwdata``, ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``
and ``ahb_hrdata``. Only 32-bit aligned word transfers are supported; any other
size ends with ERROR. Bursts are taken as single transfers. ``ahb_haddr[17:0]``
is decoded. Every register except the interrupt enable lives in core_clk, so a
transfer takes a few core_clk and fabric_clk cycles through the bridge while
``ahb_hreadyout`` is low.

.. list-table::
   :header-rows: 1

   * - Byte address
     - Name
     - Access
     - Fields
   * - 0x00000
     - ID
     - R
     - 0xCE0A0001
   * - 0x00004
     - CTRL
     - RW
     - 0 IRQ_EN
   * - 0x00008
     - STATUS
     - R
     - 0 COMMIT_PENDING, 1 TAKE_IN_FLIGHT, 15:8 BUSY of partitions 7 to 0,
       23:16 ERROR of partitions 7 to 0
   * - 0x0000C
     - IRQ
     - R, write 1 to clear
     - 0 SLOT_DONE
   * - 0x00010
     - COMMIT
     - W
     - 0 COMMIT
   * - 0x00014
     - SIGMA2
     - RW
     - 15:0 SIGMA2
   * - 0x00018
     - SLOT_COUNT
     - R
     - 15:0 slots finished by all partitions
   * - 0x0001C
     - FACTOR
     - W
     - 0 FACTOR_START to every partition
   * - 0x00020
     - ERR_CLEAR
     - W
     - 0 ERR_CLEAR to every partition
   * - 0x01000 + 4*a
     - broadcast window, a = 0 to 0x3FF
     - W, R
     - a write goes to ``cfg_addr = a`` of every partition, a read returns
       partition 0's value
   * - 0x08000 + 0x4000*g + 4*a
     - window of partition g, a = 0 to 0xFFF
     - RW
     - ``cfg_addr = a`` of partition ``g``; writes to shadow settings end with
       ERROR

Unmapped addresses read as zero and ignore writes with an OKAY response. A read
of a write-only register returns zero, and a write to a read-only register is
ignored with an OKAY response.

SLOT_DONE is set when every partition has signalled ``stat_done`` for a slot
since the last time it was set. ``ahb_irq`` is ``SLOT_DONE and IRQ_EN``, passed
through a synchronizer into fabric_clk and driven from a flop.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Shadow write while COMMIT_PENDING or TAKE_IN_FLIGHT
     - ERROR response, write dropped
   * - COMMIT while TAKE_IN_FLIGHT
     - COMMIT_PENDING set again, taken by the next slot
   * - Covariance access and SOS beat in the same cycle
     - the access first, the SOS beat is held
   * - Covariance access or FACTOR_START while busy
     - access acknowledged and dropped (reads zero), ERR_ACCESS set
   * - FACTOR_START in the cycle a partition accepts an SOS beat
     - FACTOR_START dropped, ERR_ACCESS set; the slot starts once the access
       ends
   * - Configuration access during the covariance clear
     - held until the clear ends
   * - ``nv_valid`` and an SOS beat with TAKE in the same cycle
     - the slot takes the SIGMA2 stored before
   * - Two AHB transfers
     - strictly in order, one at a time through the bridge
   * - BIST started while a slot is running
     - BIST takes the RAMs at once, the slot's results are undefined, and the
       partition clears its covariance RAMs when BIST ends
   * - Estimates of two partitions ready together
     - round-robin, the order between partitions is free

Memory BIST
-----------

The BIST controller in the top runs March C- (up w0; up r0 w1; up r1 w0;
down r0 w1; down r1 w0; up r0) on all 32 SRAMs in parallel, with all-zero and
all-one words. It is started and read through the TAP. ``mbist_en`` gives the
RAMs to the partition's BIST collars. ``mbist_ce``, ``mbist_we`` and
``mbist_addr`` drive all four RAMs of the partition, ``mbist_data`` is the bit
written to every data bit (or the bit expected when ``mbist_check`` is high with a
read), and the collar compares the read data when it returns and sets the RAM's
sticky ``mbist_fail`` bit (0 and 1 the pilot RAMs, 2 and 3 the covariance RAMs)
on any mismatch. ``mbist_clear`` clears the fail bits. When ``mbist_en`` falls the
partition clears its covariance RAMs, as after reset. A configuration access
that starts within two cycles after ``mbist_en`` falls is taken either as
during BIST or as during the clear; a later one is held until the clear ends.

TAP
---

IEEE 1149.1 TAP on ``test_clk`` with ``tap_tms``, ``tap_tdi``, ``tap_tdo`` and
``tap_trst_n``, and a 4-bit instruction register (capture value 0b0001).

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0b0001 (after reset)
     - 32 bits, 0x1CE0A001
   * - TEST_CTRL
     - 0b0010
     - 4 bits: 0 BIST_START, 3:1 zero. Capture-DR loads BIST_START into
       bit 0.
   * - BIST_STATUS
     - 0b0011
     - 34 bits: 0 DONE, 1 FAIL, 33:2 fail bits of the 32 RAMs (partition ``g``
       RAM ``r`` at bit ``2 + 4g + r``), captured in Capture-DR
   * - BYPASS
     - 0b1111 and every other code
     - 1 bit

A rising BIST_START (after Update-DR) starts one BIST run in core_clk. A
BIST_START that is still 1 when ``rst_n`` is released starts no run, and it
must be cleared and set again for the next one. DONE rises when the run ends,
two core_clk cycles after the fail bits are registered, and stays until
BIST_START is cleared. A capture that reads DONE 1 therefore holds the final
fail bits. FAIL is the OR of the 32 fail bits. Update-IR and Update-DR take
effect on the rising edge of ``test_clk`` that leaves the state, and
Test-Logic-Reset also clears BIST_START. ``tap_tdo`` changes on the falling
edge of ``test_clk`` and is low outside the shift states.

Scan
----

``scan_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` (16 chains at the top, 8 per
partition) are stitched after synthesis. The scan chain description of the
hand-off lists each chain's cells in shift order. In the RTL ``scan_out`` is
driven low. The registers hold no defined state between the rise of
``scan_mode`` and the first chain load. The column selectors switch over as
``scan_mode`` rises, with no handshake, so a column whose shift-clock gate
latch powered up open can take one clock edge then.

In scan mode ``fabric_clk`` must run at 400 MHz locked to ``test_clk``, with a
rising edge of ``fabric_clk`` 1.75 ns (within 0.2 ns) after every rising edge
of ``test_clk``. The shift counter's synchronizer takes the ``test_clk`` rise
on that ``fabric_clk`` edge and the counter starts three ``fabric_clk`` edges
later, so shift_clk0 rises 9.25 ns after each ``test_clk`` rise (at the ports), and
shift_clk1 to shift_clk3 follow 2.5 ns apart. The top's scan flops, the
``scan_out`` retiming flops and column 0 shift on shift_clk0, whose tree
brings the edge to them about 1 ns after the next ``test_clk`` rise. The
tester therefore times the scan ports as follows, with the 4 ns budget.

.. list-table::
   :header-rows: 1

   * - Port
     - Tester timing in shift
   * - ``scan_in``
     - Driven 0 to 4 ns after a falling edge of ``test_clk``. The next
       shift_clk0 edge shifts the bit in.
   * - ``scan_out``
     - Strobed on the rising edge of ``test_clk`` that comes 10.75 ns after
       the shift_clk0 edge (at the ports) that moved the bit out, with 4 ns
       of setup and no hold.
   * - ``scan_mode``, ``scan_en``
     - Driven 0 to 4 ns after a rising edge of ``test_clk``. ``scan_mode`` is
       static through a session, and ``scan_en`` passes a synchronizer.
   * - ``pil_*`` and ``est_tready`` inputs
     - Held by the tester.
   * - ``pil_tready`` and ``est_*`` outputs
     - Carry chain contents and follow the ``scan_out`` timing.

For example, take ``test_clk`` rising at 0, 10 and 20 ns. The tester drives a
``scan_in`` bit between 5 and 9 ns, and shift_clk0 rises at 9.25 ns. The first
flop of the chain takes the bit at about 11 ns, and the same edge moves the
last bit of the chain into the retiming flop, from which it reaches
``scan_out`` a little later. The tester strobes that bit at 20 ns, so it reads
each bit one ``test_clk`` period after the shift that brought it out.

The rising edges of the two clocks must not coincide. The counter's
synchronizer would then sample ``test_clk`` in its setup window, and the phase
of the shift clocks could differ by 2.5 ns from one session to the next.
``scan_mode`` must rise 0 to 4 ns after a rising edge of ``test_clk``, as
the table gives. The counter's edge detector starts from 0 as ``scan_mode``
rises, so a rise of ``scan_mode`` while the synchronized ``test_clk`` is
still high, 6.75 to 9.25 ns after a ``test_clk`` rise, starts the counter at
once, out of phase. The testmode
run shows it with ``+scan_mode_ns`` (seed 1): it fails for rises at 6.8 and
9.2 ns and passes for 0.5, 4.5, 6.7, 9.3 and 9.8 ns.
