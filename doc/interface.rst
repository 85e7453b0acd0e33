Serpens-CSI interface
=====================

Serpens-CSI takes the CSI-RS channel estimates of one CSI report from the
channel estimator, reduces them to Type II port-selection PMI fields and hands
the fields to the UCI encoder. Software configures it over APB. This document
gives everything that is visible at the ports and registers. The arithmetic
that turns estimates into fields is in the specification
(:doc:`specification`), and the reference model follows both exactly.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 1474.56 MHz (678.168 ps) in release 1.3, 1351.68 MHz
       (739.82 ps) in releases 1.0 to 1.2
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, may be asserted at any time
   * - ``apb_clk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     - APB reset, active low, may be asserted at any time
   * - ``est_valid``
     - in
     - 1
     - estimate word valid (``clk``)
   * - ``est_data``
     - in
     - 128
     - estimate word (``clk``)
   * - ``est_ready``
     - out
     - 1
     - estimate word accepted when high together with ``est_valid``
   * - ``rpt_valid``
     - out
     - 1
     - report word valid (``clk``)
   * - ``rpt_data``
     - out
     - 64
     - report word
   * - ``rpt_last``
     - out
     - 1
     - marks the last word of a report
   * - ``rpt_ready``
     - in
     - 1
     - the UCI encoder takes the word when high together with ``rpt_valid``
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB control (``apb_clk``)
   * - ``apb_paddr``
     - in
     - 12
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data, valid while ``apb_pready`` is high
   * - ``apb_pready``
     - out
     - 1
     - completes the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - the access was refused, valid while ``apb_pready`` is high
   * - ``irq``
     - out
     - 1
     - interrupt, level, active high (``apb_clk``)
   * - ``scan_mode``
     - in
     - 1
     - 0 in functional operation; 1 for scan test
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

Every output is driven from a register, except that ``est_ready``,
``rpt_valid`` and ``apb_pready`` are that register ANDed with the inverse of
their domain's internal reset (see `Resets`_).

Both streams are valid/ready streams in the usual sense: a word moves on a
rising ``clk`` edge at which valid and ready are both high. Once
``rpt_valid`` is high it stays high, with ``rpt_data`` and ``rpt_last``
unchanged, until the word is taken, unless a core reset intervenes. The core
never waits for ``est_valid`` before raising ``est_ready``, and the estimator
may raise ``est_valid`` whenever it has a word.

Configuration
-------------

A report is set up by five fields of the ``CFG`` register.

.. list-table::
   :header-rows: 1

   * - field
     - symbol
     - legal values
     - meaning
   * - ``PORTS``
     - P
     - 8, 12, 16, 24, 32
     - CSI-RS ports; ports 0 to P/2-1 are the first polarization
   * - ``STEP``
     - d
     - 1 to 4
     - port-group step
   * - ``SUBBANDS``
     - S
     - 1 to 19
     - subbands, four estimation points each
   * - ``RANK``
     - R
     - 1, 2
     - layers to report
   * - ``ITER``
     - N
     - 4 to 16
     - power iterations for each layer

The selection uses L = 4 ports a polarization, so the group index m runs
from 0 to ceil(P / (2 d)) - 1, and group m holds the eight ports
(m d + i) mod (P/2) and (m d + i) mod (P/2) + P/2 for i = 0 to 3.

Estimate input
--------------

A report is S x 4 x P words. They arrive subband by subband, point by point
within a subband, and port by port within a point, ports fastest. For example
with P = 8 the first words are (s 0, point 0, port 0) to (s 0, point 0,
port 7), then (s 0, point 1, port 0). Each word holds one port at one point
for the four receive antennas:

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - ``32a+15 : 32a``
     - I of antenna a (a = 0 to 3), two's complement
   * - ``32a+31 : 32a+16``
     - Q of antenna a, two's complement

``est_ready`` is high only while the core takes in a report, from the cycle
after it starts the report until the last of the S x 4 x P words is
accepted. The estimator can send at one word a cycle.

Report output
-------------

A report is S + 1 words of 64 bits: a header, then one word a subband in
subband order. ``rpt_last`` is high on the last subband word. For rank 1 the
layer-2 fields are zero. Bit 0 is the least significant bit of ``rpt_data``.

Header word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``3:0``
     - m, the selected port group
   * - ``4``
     - rank - 1
   * - ``9:5``
     - S
   * - ``12:10``
     - strongest coefficient of layer 1
   * - ``15:13``
     - strongest coefficient of layer 2
   * - ``16+3i+2 : 16+3i``
     - wideband amplitude of layer 1, coefficient i (i = 0 to 7)
   * - ``40+3i+2 : 40+3i``
     - wideband amplitude of layer 2, coefficient i

Subband word of subband s:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``4i+2 : 4i``
     - phase of layer 1, coefficient i (i = 0 to 7)
   * - ``4i+3``
     - subband amplitude of layer 1, coefficient i
   * - ``32+4i+2 : 32+4i``
     - phase of layer 2, coefficient i
   * - ``32+4i+3``
     - subband amplitude of layer 2, coefficient i

Coefficient i of a layer belongs to port row i of the selected group: rows 0
to 3 are ports (m d + i) mod (P/2) of the first polarization, rows 4 to 7 the
same ports plus P/2. Wideband amplitudes use the index of TS 38.214 Table
5.2.2.2.3-2 (7 is amplitude 1, 0 is amplitude 0), subband amplitudes that of
Table 5.2.2.2.3-3 (1 is amplitude 1, 0 is the square root of one half), and a
phase field c stands for exp(j 2 pi c / 8). The strongest coefficient carries
wideband amplitude 7, subband amplitude 1 and phase 0. The rules that produce
the fields are in the specification.

Registers
---------

All registers are 32 bits wide, in the APB domain, and decoded on
``apb_paddr[11:2]``.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x00000000
     - bit 0 ``ENABLE``
   * - 0x004
     - ``CFG``
     - RW
     - 0x22130120
     - ``PORTS`` 5:0, ``STEP`` 10:8, ``SUBBANDS`` 20:16, ``RANK`` 25:24,
       ``ITER`` 30:26
   * - 0x008
     - ``STATUS``
     - RO
     - 0x00000000
     - bit 0 ``BUSY``, bit 1 ``IRQ``
   * - 0x00C
     - ``INT_STATUS``
     - RW1C
     - 0x00000000
     - bit 0 ``DONE``, bit 1 ``CORE_RESET``, bit 2 ``DEGENERATE``
   * - 0x010
     - ``INT_ENABLE``
     - RW
     - 0x00000000
     - bits 2:0, one for each ``INT_STATUS`` bit
   * - 0x014
     - ``ID``
     - RO
     - 0x53430101
     - block identification, bits 7:0 the revision of the register map
   * - 0x018
     - ``REPORTS``
     - RO
     - 0x00000000
     - bits 15:0, reports that set ``DONE`` since the APB reset, wrapping

Unused bits read 0 and ignore writes. The reset value of ``CFG`` is a full
report: P = 32, d = 1, S = 19, rank 2, 8 iterations.

``irq`` is the OR of ``INT_STATUS & INT_ENABLE``, registered on ``apb_clk``.
``STATUS.IRQ`` reads that register, so a read returns the level that ``irq``
had in the cycle in which the block took the access: the setup phase, or the
last wait cycle of an access that waits out the 4 cycles after an APB reset.
``irq`` and ``STATUS.IRQ`` follow a change of ``INT_STATUS`` or
``INT_ENABLE`` one ``apb_clk`` cycle later.

``ID`` names the block in bits 31:8 and, in bits 7:0, the revision of what
software sees: the register map and the behaviour at the ports. A release
that changes only power, area or layout keeps the value, so release 1.2,
which behaves as release 1.1 does, reads 0x53430101 too.

The register map above is that of releases 1.1 and 1.2. Release 1.0 differs
in two fields, which release 1.1 changed in the metal layers alone:

.. list-table::
   :header-rows: 1

   * - field
     - release 1.0
     - releases 1.1 and 1.2
   * - ``ID`` bits 7:0, register map revision
     - 0x00 (``ID`` reads 0x53430100)
     - 0x01 (``ID`` reads 0x53430101)
   * - ``STATUS`` bit 1, ``IRQ``
     - reads 0
     - reads the ``irq`` register

Software can tell release 1.0 from the later ones by the low byte of ``ID``.

``BUSY`` is high from the cycle in which the core copies the configuration to
the one in which the UCI encoder takes ``rpt_last``, seen through a
two-stage synchronizer.

``DONE`` is set when a report's last word is taken. ``CORE_RESET`` is set
when a core reset has ended (see `Resets`_). ``DEGENERATE`` is set with
``DONE`` when the report had a zero vector in any subband and layer that it
reports, or skipped the deflation, which the specification defines.

Events reach ``INT_STATUS`` in the order in which they happened.
``DEGENERATE`` is set at the same edge as its report's ``DONE``, and a
report's ``DONE`` no later than the ``CORE_RESET`` of a reset that follows
it. Each event is set, and ``DONE`` counts in ``REPORTS``, at the ``apb_clk``
edge below, which simulation shows. In the layout the request reaches the
synchronizer up to about 1 ns after the ``clk`` edge that sends it, so an
``apb_clk`` edge within that time does not take it and the event is set one
edge later. Where a synchronizer resolves late, it is one edge later again.

.. list-table::
   :header-rows: 1

   * - event
     - cause
     - set at
   * - ``DONE``, ``DEGENERATE``, ``REPORTS`` count
     - the ``clk`` edge that takes ``rpt_last``
     - the third ``apb_clk`` edge after the second ``clk`` edge after the
       cause
   * - ``CORE_RESET``
     - the rise of ``rst_n``
     - the third ``apb_clk`` edge after the fourth ``clk`` edge after the
       rise
   * - either, while the previous event is still on its way
     - as above
     - the third ``apb_clk`` edge after the previous event was set, where
       that is later than the above

APB transfers
-------------

The block completes every access in its first access-phase cycle: it raises
``apb_pready`` in the cycle after the setup phase, with ``apb_prdata`` and
``apb_pslverr``. Reads and writes have no side effects except those listed
here. The decision to refuse a write is taken from the state in the setup
phase, and a refused write changes nothing.

.. list-table::
   :header-rows: 1

   * - access
     - ``PSLVERR``
     - effect
   * - read of any register
     - 0
     - returns the value
   * - read of an unmapped offset
     - 1
     - returns 0
   * - write ``CTRL``
     - 0
     - sets ``ENABLE``
   * - write ``CFG`` with ``ENABLE`` and ``BUSY`` low and every field legal
     - 0
     - writes all fields
   * - write ``CFG`` with ``ENABLE`` or ``BUSY`` high
     - 1
     - none
   * - write ``CFG`` with any field illegal
     - 1
     - none
   * - write ``INT_STATUS``
     - 0
     - clears each bit written as 1
   * - write ``INT_ENABLE``
     - 0
     - writes the mask
   * - write ``STATUS``, ``ID``, ``REPORTS`` or an unmapped offset
     - 1
     - none

When an event and a write that clears its ``INT_STATUS`` bit fall in the same
``apb_clk`` cycle, the bit stays set, so no event is lost.

Starting a report
-----------------

The core is armed by a low-to-high change of ``ENABLE``. It sees ``ENABLE``
through a two-stage synchronizer, so ``ENABLE`` must stay low for at least one
``apb_clk`` cycle between reports, which two APB writes always give.

1. After a core reset and after every report the core is disarmed and
   ``est_ready`` is low.
2. The core arms when it has seen ``ENABLE`` low after that point.
3. When armed and it sees ``ENABLE`` high, the core copies ``CFG``, raises
   ``BUSY`` and then ``est_ready``, and runs the report to its end.
   ``est_ready`` rises at the fourth ``clk`` edge after the ``apb_clk`` edge
   that completes the write setting ``ENABLE``, or the fifth if the
   synchronizer resolves late.

Each report therefore runs under the configuration that was in ``CFG`` when
``ENABLE`` was set for it, and a new configuration applies from the next
report. Clearing ``ENABLE`` during a report does not stop it. Software runs a
sequence of reports as: write ``CFG``, set ``ENABLE``, wait for ``DONE``, clear
``ENABLE``, and repeat. Because ``CFG`` refuses writes while ``ENABLE`` or
``BUSY`` is high, the core never copies a configuration that is changing.

Resets
------

Each domain has its own reset. The reset inputs may be asserted and released
at any time; inside the block both the assertion and the release pass
through a two-stage synchronizer on the domain's clock, and all registers are
reset synchronously from that timed signal, which is the domain's internal
reset. The internal reset also forces every clock gate of the domain open, so
that every register sees an edge while it is reset.

.. list-table::
   :header-rows: 1

   * - reset
     - internal reset asserted
     - minimum length
   * - ``rst_n``
     - from the second or third ``clk`` edge after the fall
     - 8 ``clk`` cycles
   * - ``apb_rst_n``
     - from the second or third ``apb_clk`` edge after the fall
     - 4 ``apb_clk`` cycles
   * - both at power-on
     - as above
     - both low together for 8 ``apb_clk`` cycles, with both clocks running

No handshake of a domain completes on an edge at which its internal reset is
asserted: ``est_ready`` and ``rpt_valid`` are low while the core's internal
reset is asserted, and ``apb_pready`` while the APB domain's is. A handshake
can still complete in the one or two cycles between the fall of the reset
input and the internal assertion, the edge of the assertion included. An
estimate word or a report word other than the last taken there belongs to the
report that the reset drops. A report whose ``rpt_last`` is taken there is
complete: it sets ``DONE``, and ``DEGENERATE`` where it applies, and counts in
``REPORTS``.

A core reset alone:

* drops the report in progress, its estimate words and any report word not yet
  taken, and leaves the core disarmed;
* sets ``CORE_RESET`` once the reset has ended, so software sees it only when
  the core can observe ``ENABLE``; software then clears and sets ``ENABLE``
  to start the next report. The core watches ``ENABLE`` only from the end of
  the reset, so a clear and set that both fall inside the reset do not count;
* leaves the APB domain running and its registers unchanged, raises no other
  event, and loses no event that completed before it.

When core resets follow each other closely, the ``CORE_RESET`` of an earlier
one can land while a later one is still asserted. The core then sends a
``CORE_RESET`` again once the last reset has ended, at the later of the two
times in the table of `Registers`_, so software that has cleared the bit sees
it set again. Resets that all end before the core can send share one event.

An APB reset alone:

* clears ``ENABLE`` and ``irq`` at the first internal reset edge and the other
  registers one ``apb_clk`` cycle later, so the core never copies a configuration that is
  being cleared;
* lets the core finish the report in progress (which sets no ``DONE`` if its
  event arrives while the APB domain is in reset or in the 4 cycles after);
  the core starts no new one, since ``ENABLE`` is low;
* raises no event: ``apb_pready`` stays low and ``INT_STATUS`` stays clear for
  a further 4 ``apb_clk`` cycles after the internal reset ends, while the
  event synchronizers settle.

The core's side of the event channel is cleared only when both domains are
in reset at once, as at power-on. Its next event can then be set up to three
``apb_clk`` edges later than the table in `Registers`_ gives, and so land
after the APB domain's 4-cycle hold. After power-on, at 100 MHz ``apb_clk``,
``INT_STATUS`` reads 0 if ``rst_n`` is released at most 15 ns after
``apb_rst_n``, and ``CORE_RESET`` if 50 ns or more after; between, either.
Software therefore clears ``INT_STATUS`` once after power-on.

The integration notes (:doc:`integration`) state what the estimator and the UCI
encoder must do after a core reset: both restart at a report boundary.

Zero and degenerate cases
-------------------------

The specification defines the result of every input, including these, and the
reference model follows it:

* an all-zero report, or a subband whose estimates are all zero, gives zero
  vectors, which quantize to strongest coefficient 0, every amplitude 0 and
  every phase 0;
* a zero second layer (for example when the deflation is skipped) quantizes
  the same way;
* a tie in group energy selects the lower m, and a tie in coefficient power
  the lower coefficient.

Ordering
--------

The block serves one report at a time. Estimate writes and the covariance
reads of the estimate banks never meet, because a report is read only after it
has been taken in whole. Within the APB domain the register state changes only
at a completed access, an event or a reset; when a write and an event meet on
``INT_STATUS`` the event wins, as stated above.
