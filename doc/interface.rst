ddc_pool interface
==================

This document gives what is seen at the ports and registers of ``ddc_pool``
in revision 2. Behaviour behind them, the arithmetic and the timing rules are
in the specification. Revision 1 differs in the ``ID`` revision and in bit 2
of ``ERROR``, as noted in their tables, and in the three faults listed under
Revisions in the specification.

Ports
-----

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``dsp_clk``
     - in
     - 1
     -
     - Sample clock, 138.24 MHz
   * - ``dsp_rst_n``
     - in
     - 1
     - async
     - Reset of the ``dsp_clk`` domain, active low
   * - ``rx_valid``
     - in
     - 1
     - ``dsp_clk``
     - A sample is present
   * - ``rx_frame``
     - in
     - 1
     - ``dsp_clk``
     - The sample is the frame strobe sample (read only with ``rx_valid``)
   * - ``rx_i``, ``rx_q``
     - in
     - 16 each
     - ``dsp_clk``
     - Complex sample, signed
   * - ``cx_valid``
     - out
     - 1
     - ``dsp_clk``
     - A carrier output is present, for one clock
   * - ``cx_tag``
     - out
     - 4
     - ``dsp_clk``
     - Tag of the carrier (``CONFIG.TAG`` of its bank), 0 without
       ``cx_valid``
   * - ``cx_i``, ``cx_q``
     - out
     - 16 each
     - ``dsp_clk``
     - Carrier output, signed, 0 without ``cx_valid``
   * - ``apb_clk``
     - in
     - 1
     -
     - Register clock, 50 MHz
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - Reset of the ``apb_clk`` domain, active low
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - Byte address, bits 1:0 ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_clk``
     - APB3 control
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - Read data, valid with ``apb_pready`` in a read, else 0 (also 0 in a
       refused read)
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - Transfer ends in this cycle
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - Transfer refused, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable; also holds clock gates open and memory enables low
   * - ``test_mode``
     - in
     - 1
     -
     - Bypasses the reset synchronizers; 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     -
     - Scan chains 0 to 6 (``dsp_clk``) and 7 (``apb_clk``)

Sample input
~~~~~~~~~~~~

A sample is accepted at a ``dsp_clk`` edge where ``rx_valid`` is high, the
``dsp_clk`` domain is out of reset, and the previous edge accepted no sample.
Samples are expected on alternate clocks. A sample presented at the edge right
after an accepted one is dropped and sets ``ERROR.CADENCE``. The latency is
guaranteed only while the samples arrive on alternate clocks without gaps, and
so is the admission check's promise that no output of an accepted set is
late. Start slots come with accepted samples, so outputs still queued when the
samples stop wait for them to resume. An output whose deadline passes first is
dropped and sets ``ERROR.LATE``.
``rx_frame`` marks the strobe sample. Strobes may come at any spacing, back to
back included.

Carrier output
~~~~~~~~~~~~~~

Each output appears for one clock with ``cx_valid`` high, exactly L = 28 clocks
after the edge at which its reference sample was accepted. Two outputs never
fall on the same clock, because they never share a reference sample. Outputs of
one carrier appear in the order of their reference samples.

APB
~~~

The slave follows APB3. Every transfer to a register or to the coefficient
window is carried into the ``dsp_clk`` domain and executed there, so
``apb_pready`` is low for 5 to 8 ``apb_clk`` cycles of the access phase, a
range that counts the cycle that a synchronizer resolving late can add. A
transfer after an idle cycle takes 5 and a coefficient read 6, since it waits
for the RAM. A transfer that follows another at once takes one or two more,
because its request waits for the acknowledge of the last one to fall through
its synchronizer.
A transfer to an unmapped address, a write to a read-only register, or a
read of a write-only register completes with PSLVERR and has no effect. Every
transfer that the register file refuses also sets ``ERROR.REFUSED``.

Registers
---------

All registers are 32 bits. Fields not listed read 0 and ignore writes.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - RO
     - 0x0DDC0204
     - 0x0DDC0204: bits 31:16 are 0x0DDC, bits 11:8 the revision (2), bits
       3:0 the number of MAC units (4). Revision 1 reads 0x0DDC0104.
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - Pool state, see below
   * - 0x008
     - ``ERROR``
     - RW1C
     - 0
     - Sticky errors, a 1 written clears the bit
   * - 0x00C
     - ``ARM``
     - WO
     - not stored
     - Arm or disarm one position
   * - 0x100 + 16p
     - ``FREQ[p]``
     - RW
     - 0
     - Shadow bank NCO increment per raw sample
   * - 0x104 + 16p
     - ``PHASE[p]``
     - RW
     - 0
     - Shadow bank initial NCO phase
   * - 0x108 + 16p
     - ``CONFIG[p]``
     - RW
     - 0
     - Shadow bank plan, profile, tag and enable, and phases (see below)
   * - 0x10C + 16p
     - ``LIVE[p]``
     - RO
     - 0
     - Live bank plan, profile, tag, enable and phases
   * - 0x400 + 4a
     - ``COEF[a]``
     - RW
     - kept over a ``dsp_clk`` reset, unknown at power-up
     - Coefficient word a (0 to 255), bits 15:0, signed; a = profile*64 +
       phase*6 + tap; reads return bits 31:16 as 0. A write cut by a
       ``dsp_clk`` reset can change only the word it addressed.

.. list-table:: STATUS
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``LIVE``
     - Position p carries a live carrier
   * - 7:4
     - ``ARMED``
     - Position p is armed
   * - 11:8
     - ``PRIMED``
     - Position p is armed and its shadow region is primed
   * - 12
     - ``BUSY``
     - An admission check is running
   * - 13
     - ``SETTLING``
     - New carriers' outputs are being withheld
   * - 18:16
     - ``RESULT``
     - Result code of the last arming (0 none, 1 ACCEPTED, 2 CAPACITY,
       3 PHASE, 4 WAIT, 5 ARMED, 6 DISARMED), kept from the last completed
       arming while ``BUSY`` is set
   * - 21:20
     - ``RESULT_POS``
     - Position of the last arming, kept from the last completed arming
       while ``BUSY`` is set

.. list-table:: ERROR
   :header-rows: 1

   * - Bit
     - Field
     - Set when
   * - 0
     - ``LATE``
     - An output was dropped at its deadline
   * - 1
     - ``CADENCE``
     - A sample came in the clock after an accepted one
   * - 2
     - ``REFUSED``
     - The register file refused a transfer. Reads 0 in revision 1, where
       writes to it are ignored.

A 1 written to a bit clears it and a 0 leaves it. An error raised in the clock
in which the clearing write executes keeps its bit set. Every bit is cleared by
``dsp_rst_n``. A write to ``ERROR`` is never refused.

The register file refuses a transfer to an unmapped address, a write to
``ID``, ``STATUS`` or ``LIVE[p]``, a read of ``ARM``, a write to ``ARM`` while
``STATUS.BUSY`` is set, a write into an armed bank or the bank under check, and
a coefficient write into a profile in use. ``REFUSED`` is set in the
``dsp_clk`` clock in which the refusal is made and is kept over an ``apb_clk``
reset. A transfer that ends with PSLVERR because the ``dsp_clk`` domain is in
reset or not yet ready, or because ``dsp_rst_n`` cut it, does not set
``REFUSED``.

.. list-table:: ARM (write)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``POS``
     - Position
   * - 8
     - ``DISARM``
     - 0 arms the position's shadow bank, 1 disarms it

.. list-table:: CONFIG and LIVE
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``ENABLE``
     - 1 for a carrier, 0 for an empty position (arming it is a drop)
   * - 5:4
     - ``PLAN``
     - Rate plan code, 0 = 20 MHz, 1 = 15 MHz, 2 = 10 MHz, 3 = 5 MHz
   * - 9:8
     - ``PROFILE``
     - Coefficient profile
   * - 15:12
     - ``TAG``
     - Carrier tag
   * - 18:16
     - ``DPHASE``
     - Decimation phase (read only)
   * - 27:24
     - ``RPHASE``
     - Resampler phase (read only)

``DPHASE`` and ``RPHASE`` hold the phases of the bank's last accepted arming
or, after a switch, those of the bank that was live, and 0 after reset. A
``CONFIG`` write does not change them.

Arming
~~~~~~

A write to ``ARM`` with ``DISARM`` clear starts the admission check of the
position's shadow bank and sets ``STATUS.BUSY`` for exactly 2,000 ``dsp_clk``
cycles, after which the result is in ``STATUS.RESULT``. A write to ``ARM``
while ``STATUS.BUSY`` is set completes with PSLVERR and has no effect, a disarm
included. Arming an armed position gives ``ARMED`` and changes nothing. A write
with ``DISARM`` set clears the armed and primed state of every armed position
at once, without a check, and gives ``DISARMED`` with the position written. Software polls ``STATUS`` and waits
for ``PRIMED`` before it relies on a switch at the next strobe.

Requests that meet
------------------

.. list-table:: Outcomes where requests meet on one address or resource
   :header-rows: 1

   * - Requests
     - Outcome
   * - ``ARM`` write and a frame strobe in the same clock of the
       ``dsp_clk`` domain
     - The strobe is judged first with the state before the write. A newly
       armed position is never primed in the clock of its arming, so it
       waits for a later strobe. Where the strobe switches the position
       that the write names, the position is no longer armed, and the
       check weighs the configuration that the switch leaves in its shadow
       bank, which is the one that was live. Revision 1 differs here
       (Revisions in the specification).
   * - Frame strobe while a position is armed but not yet primed
     - No armed position switches at that strobe.
   * - ``DISARM`` write in the clock of a position's last priming write
     - The position is left neither armed nor primed, and an arming after it
       primes the region again in full. Revision 1 differs here (Revisions
       in the specification).
   * - Coefficient write and MAC reads
     - A write into a profile in use is refused, so it never meets a MAC read
       of the same word. Writes into other profiles go ahead in any clock.
   * - History write and MAC reads, priming and reads
     - A word is read at the earliest in the clock after its write, by the
       pipeline timing. Priming writes only a region that no output reads.
   * - CIC write and priming write
     - The CIC write goes first, and priming waits for a free clock.
   * - Two carriers at the output
     - Cannot meet, since reference samples differ.
   * - Write to an armed bank
     - Refused with PSLVERR, bank unchanged.
   * - Write to a bank or a coefficient in the clock of a strobe that makes
       its profile free or in use
     - Judged against the state after the strobe.
   * - Any APB transfer while the ``dsp_clk`` domain is in reset
     - Completes in its first access cycle with PSLVERR once the slave
       answers, no effect.
       ``ERROR.REFUSED`` is not set.
   * - APB transfer started while the APB slave is in reset or has not yet
       left it after ``apb_rst_n`` rises
     - Waits in its access phase until the slave answers (clocks and resets
       in the specification), then completes as any other.
   * - APB transfer under way when ``dsp_rst_n`` is asserted
     - Completes with PSLVERR, and ``ERROR.REFUSED`` is clear after it.
       Register state that it wrote is cleared by the reset. A coefficient
       write that the ``dsp_clk`` side had executed stays in the RAM, in the
       word it addressed only.
   * - APB transfer under way when ``apb_rst_n`` is asserted
     - Does not complete on APB. If the ``dsp_clk`` side had taken the
       request, it is executed exactly once, and a refused one sets
       ``ERROR.REFUSED``.
   * - A refusal and a write of 1 to ``ERROR`` bit 2
     - Cannot meet, since one transfer at a time reaches the register file
       and a write to ``ERROR`` is never refused.
