Serpens-CSI specification
=========================

Serpens-CSI is the Type II CSI port-selection and coefficient quantization
engine of the NR handset modem. For each CSI report it takes the channel
estimates of up to 32 CSI-RS ports, picks the group of four ports a
polarization with the most wideband energy, builds the 8x8 covariance of that
group for each subband, finds one or two eigenvectors per subband by power
iteration, and quantizes them into PMI fields for the UCI encoder. It is one
flat ASAP7 block with 14 SRAM macros, and it serves every carrier's reports
one at a time. Release 1.3 is clocked at 1474.56 MHz (678.168 ps, 12 times
the 122.88 MHz sample rate); releases 1.0 to 1.2 are the 1351.68 MHz grade
(739.82 ps, 11 times). The function and the cycle counts are the same in
both grades (see `Speed grades`_).

The ports, registers, report format and reset behaviour are in
:doc:`interface`. This document gives the arithmetic, exactly enough to be
reproduced bit for bit, and the architecture that implements it. The
reference model (``model/serpens_model.py``) follows this text, and the RTL
must match the model on every report word.

Notation
--------

All values are integers. A complex value has a real and an imaginary
component, each a two's complement integer; ``conj`` negates the imaginary
component, and ``|z|^2`` is ``re^2 + im^2``. ``rhaz(n, e)`` is ``n / 2^e``
rounded half away from zero::

    rhaz(n, 0) = n
    rhaz(n, e) = sign(n) * floor((|n| + 2^(e-1)) / 2^e)      e >= 1

which for two's complement is ``(n + 2^(e-1) - [n < 0]) >> e`` with an
arithmetic shift. Every rounding below is ``rhaz`` unless it says otherwise,
and it applies to each component of a complex value on its own.
``lead(M)`` is the bit position of the leading one of ``M > 0``. ``argmax``
returns the lowest index among equal maxima.

Report flow
-----------

One report is processed at a time, in phases, because the complex MAC lanes
are shared.

.. list-table::
   :header-rows: 1

   * - phase
     - units
     - work
   * - ingest
     - ``est_ingress``, ``energy_acc``
     - S x 4 x P words written to the estimate banks; each word's energy added
       to its port
   * - select
     - ``port_select``
     - group energies, the largest wins
   * - covariance
     - ``cov_engine``
     - per subband: staging, diagonal pass and block exponent, column passes,
       rounded columns written to the covariance banks
   * - eigen
     - ``eigen_engine``
     - per subband: layer 1, deflation, layer 2; vectors to the coefficient
       bank and their powers to the quantizer
   * - quantize, pack
     - ``quantizer``, ``report_packer``
     - strongest coefficients, amplitudes, phases, report words

``csi_ctrl`` sequences the phases, ``apb_regs`` holds the registers in the
APB domain, and ``mac_lane`` is instantiated ``LANES`` times.

Energy and selection
--------------------

Let ``h[s][k][p][a]`` be the complex estimate of subband s, point k, port p and
antenna a. The energy of port p is::

    E[p] = sum over s, k, a of |h[s][k][p][a]|^2          (unsigned, below 2^40)

The group energy of group m is the sum of ``E`` over its eight ports (below
2^43), and the selected group is ``m* = argmax G[m]`` over m = 0 to
ceil(P / (2 d)) - 1. Row r = 0 to 7 of the selected group is port::

    sel[r] = (m* d + (r mod 4)) mod (P/2) + (r div 4) (P/2)

Covariance and block exponent
-----------------------------

For each subband s::

    A[r][c] = sum over k = 0..3, a = 0..3 of h[s][k][sel[r]][a] * conj(h[s][k][sel[c]][a])

exactly, with every component below 2^36 in magnitude. With ``D`` the largest
real part on the diagonal, the block exponent ``e[s]`` is the smallest
``e >= 0`` for which ``rhaz(D, e) <= 32767``, so ``e[s]`` lies in 0 to 21. No
component of any ``A[r][c]`` exceeds ``D`` in magnitude, so the stored matrix::

    R[s][r][c] = rhaz(A[r][c], e[s])

fits 16-bit I and Q. The rounding is symmetric, so ``R`` is exactly Hermitian
with a zero imaginary diagonal.

Power iteration
---------------

Each layer runs ``N`` iterations on a matrix ``Q`` (``R[s]`` for layer 1, the
deflated matrix for layer 2). The start vector has ``2^13`` at row
``k0 = argmax_r re(Q[r][r])`` and zero elsewhere. Then for n = 1 to N::

    w_n[r] = sum over c of Q[r][c] * v_{n-1}[c]           (exact, below 2^34)
    v_n    = norm(w_n)

``norm`` shifts all 16 components by one common amount. ``M`` is the bitwise
OR of the 16 component magnitudes, whose leading one is that of the largest
magnitude.

* ``M = 0``: the vector is zero, the shift is 0, and the result is flagged
  zero.
* otherwise ``sh = lead(M) - 13``. For ``sh > 0`` each component becomes
  ``rhaz(x, sh)``, and for ``sh <= 0`` it becomes ``x * 2^(-sh)``.

The largest magnitude is then at least 2^13 and below 2^14 before rounding,
and at most 2^14 after it. That one guard bit below the sign keeps the
rounding carry out of the sign. For example, in a vector whose largest
component is 131,071 the shift is 3, so 131,071 becomes 16,384, 65,535
becomes 8,192 and -65,535 becomes -8,192. The layer's vector is ``x = v_N``, flagged
zero if it is zero.

A zero vector stays zero for the rest of the layer.

Deflation
---------

Rank 2 deflates with the last iteration of layer 1: ``v = v_{N-1}``,
``x = v_N`` and ``sh`` the shift that produced ``v_N`` (negative for a left
shift)::

    Dr = re( sum over r of conj(v[r]) * x[r] )           (below 2^33 in magnitude)

If ``Dr <= 0`` the deflation is skipped: layer 2 is the zero layer and runs no
iterations. Otherwise, with ``q = lead(Dr) - 15``::

    Dm    = rhaz(Dr, q)        for q > 0,   Dr * 2^(-q) for q <= 0      (2^15 .. 2^16)
    Y     = floor((floor(2^30 / Dm) + 1) / 2)                              (8192 .. 16384)
    u[c]  = rhaz(conj(x[c]) * Y, 14)                                       (16 bits)
    n     = min(max(q + 15 - sh, 0), 63)
    T[r][c] = rhaz(x[r] * u[c], n)
    Q2[r][c] = sat16(R[s][r][c] - T[r][c])

``sat16`` clamps each component to -32768 .. 32767. Here ``Y`` is ``2^29 / Dm``
rounded half away from zero, and ``T`` approximates ``w w^H / (v^H w)`` in the scale of
``R``, since ``x`` is ``w_N`` shifted by ``sh``. ``Q2`` is the matrix of layer 2.
Nothing makes it exactly Hermitian, and the model and RTL take it as computed.

Coefficient power and exponent weighting
----------------------------------------

The wideband power of coefficient i in layer l weights each subband by its
block exponent, relative to the smallest exponent ``e_min`` of the report::

    Pw[l][i] = sum over s of |x[s][l][i]|^2 * 2^(e[s] - e_min)      (below 2^56)

Quantizer
---------

Each layer is quantized alone. A layer whose ``Pw`` is zero for every i
(every vector zero, a skipped deflation, or layer 2 of a rank-1 report) is a
zero layer: its strongest coefficient is 0 and every field is 0.

Otherwise the strongest coefficient is ``i* = argmax Pw[l][i]``. It gets
wideband amplitude 7, and in every subband subband amplitude 1 and phase 0,
except that a zero subband vector gives 0 for all its fields.

Wideband amplitude ``k1`` of coefficient ``i != i*`` is the nearest level of
``{1, 1/2, 1/4, ..., 1/64, 0}`` in squared magnitude to ``Pw[i] / Pw[i*]``,
ties to the larger. The midpoints make it a set of exact integer tests, with
``P = Pw[l][i]`` and ``P* = Pw[l][i*]``::

    k1 = 7 if 4 P >= 3 P*,   6 if 8 P >= 3 P*,   5 if 16 P >= 3 P*,  4 if 32 P >= 3 P*,
         3 if 64 P >= 3 P*,  2 if 128 P >= 3 P*, 1 if 128 P >= P*,   else 0

taking the first test that holds.

In subband s, with ``x`` the layer vector, coefficient ``i != i*`` gets:

* subband amplitude and phase 0 if the vector is zero or ``k1 = 0``;
* otherwise subband amplitude 1 if ``4 |x[i]|^2 2^(7 - k1) >= 3 |x[i*]|^2``
  and 0 if not, which is the nearest of ``{1, 1/2}`` in squared magnitude
  to the subband ratio over the wideband level, ties to the larger;
* and the 8PSK phase of ``z = x[i] * conj(x[i*])``.

The phase is the sector of the angle of ``z``, with sector c centred on
``c pi / 4`` and edges at odd multiples of ``pi / 8``; on an edge it takes the
lower index, and ``z = 0`` gives 0. It is found with exact integer tests. The
point is turned by a multiple of ``pi / 2`` into ``x > 0, y >= 0``:

.. list-table::
   :header-rows: 1

   * - z
     - (x, y)
     - base
   * - re > 0, im >= 0
     - (re, im)
     - 0
   * - re <= 0, im > 0
     - (im, -re)
     - 2
   * - re < 0, im <= 0
     - (-re, -im)
     - 4
   * - re >= 0, im < 0
     - (-im, re)
     - 6

Then the angle is below ``pi / 8`` exactly when ``(x + y)^2 < 2 x^2``, and
above ``3 pi / 8`` exactly when ``(x + y)^2 < 2 y^2``, which gives offset 0, 2
or else 1, and the phase is ``(base + offset) mod 8``. Equality in either test
would need a rational square root of 2, so a nonzero point never lies on an
edge and the tie rule applies only at ``z = 0``. The components of ``z`` are
below 2^30 in magnitude, so the squares need 62 bits.

Architecture
------------

MAC lanes
~~~~~~~~~

A lane multiplies a lane operand by either the broadcast operand or the
conjugate of its own operand, in two pipeline stages, and adds the product
into one of two 40-bit complex accumulators, A or B. Each accumulator adds one
term a cycle in one register stage. Row r of a column belongs to lane
``r mod LANES`` and to accumulator A for ``r < LANES``, B above, so one pass
over a column takes ``ceil(8 / LANES)`` cycles for every LANES from 4 to 8.

.. list-table::
   :header-rows: 1

   * - phase
     - lane operand
     - second operand
     - result
   * - ingest
     - antenna a of the word (lanes 0 to 3)
     - own conjugate
     - products summed by ``energy_acc``
   * - covariance, diagonal
     - row r of the staged point and antenna
     - own conjugate
     - A or B holds ``A[r][r]``
   * - covariance, column
     - row r of the staged point and antenna
     - broadcast ``conj(h[sel[c]])``
     - A or B holds ``A[r][c]``
   * - matrix-vector
     - ``Q[r][c]`` from the covariance column
     - broadcast ``v[c]``
     - A or B holds ``w[r]``
   * - deflation
     - ``v[r]`` and ``x[r]``
     - broadcast ``x[c]``, ``Y`` and ``u[c]``
     - products for ``Dr``, ``u`` and ``T``

Iteration loop
~~~~~~~~~~~~~~

One power iteration takes 13 cycles at 8 lanes: the vector element is
broadcast (1 cycle), multiplied (2), accumulated over 8 columns (8), and
normalized (2). At 4 to 7 lanes the accumulation takes 16 cycles and the
iteration 21. The requirements bound it at 14 and 22. Covariance columns are
read ahead, so the macro's read time never enters the loop.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - map
   * - estimates
     - ``fakeram_256x128``
     - 10
     - word w = (s x 4 + k) x 32 + p, bank w[11:8], row w[7:0]
   * - covariance
     - ``fakeram7_64x256``
     - 3
     - column c of subband s in bank s mod 3, row (s div 3) x 8 + c; rows 56
       to 63 of bank (s + 1) mod 3 hold the deflated matrix of subband s
   * - coefficients
     - ``fakeram7_64x256``
     - 1
     - row s x 2 + layer - 1

A covariance or coefficient word holds row r at bits ``32r+15:32r`` (I) and
``32r+31:32r+16`` (Q). The macros are single-port. A read returns data in the
next cycle, and every read is captured in a register in the cycle after it.
Each macro has a clock gate of its own (see `Clocks and resets`_), so it sees
a clock edge only in the cycles in which it is accessed and its output holds
in between. The design does not rely on that hold: the view leaves the output
unknown after an edge with ``ce_in`` low, and such an edge occurs in scan
shift. The block exponents
(19 x 5 bits) stay in registers.

Cycle budget
~~~~~~~~~~~~

A full report is 32 ports, 19 subbands, rank 2 and 8 iterations a layer. Its
cycle count runs from the first accepted estimate word to the accepted
``rpt_last``, counting both, with one word a cycle in and ``rpt_ready`` held high.

.. list-table::
   :header-rows: 1

   * - phase
     - cycles, 8 lanes
     - cycles, 4 to 7 lanes
   * - ingest
     - 2,432 + pipeline
     - 2,432 + pipeline
   * - select
     - about 20
     - about 20
   * - covariance, per subband
     - 32 staging + 16 diagonal + 128 columns + overhead, about 185
     - 32 + 32 + 256 + overhead, about 330
   * - eigen, per subband
     - 2 x 8 x 13 + deflation about 45 + overhead, about 265
     - 2 x 8 x 21 + about 60 + overhead, about 400
   * - quantize, pack
     - about 100
     - about 100
   * - total
     - about 11,100 (limit 12,000)
     - about 16,400 (limit 20,000)

At 8 lanes the margin is about 7%, so the per-subband overheads are kept to a
few cycles.

Speed grades
~~~~~~~~~~~~

The two grades share the RTL function, the cycle counts, the outline and the
pins. Only the core clock and the time figures that follow from it differ.
The block is timed at SS (0.63 V, 100 C) with 22 ps of setup and 8 ps of hold
uncertainty and 5% derates in both.

.. list-table::
   :header-rows: 1

   * - figure
     - 1351.68 MHz (releases 1.0 to 1.2)
     - 1474.56 MHz (release 1.3)
   * - ``clk`` period
     - 739.82 ps
     - 678.168 ps
   * - power iteration, 4 lanes
     - 21 cycles (limit 22), 15.5 ns
     - 21 cycles (limit 22), 14.2 ns
   * - full report, 4 lanes (locked workload)
     - 16,099 cycles (limit 20,000), 11.91 us
     - 16,099 cycles (limit 20,000), 10.92 us
   * - block share of a stream input path (296 ps outside)
     - 444 ps
     - 382 ps
   * - block share of ``est_ready`` and ``rpt_ready`` (333 ps outside)
     - 407 ps
     - 345 ps
   * - half-period budget on ``rst_n`` and the scan ports
     - 369.91 ps
     - 339.084 ps
   * - bound on the ``apb_clk`` to ``clk`` crossings
     - 739.82 ps
     - 678.168 ps

APB and scan shift run at 100 MHz in both grades.

Clocks and resets
~~~~~~~~~~~~~~~~~

``clk`` reaches the core registers through ``clock_gate`` wrappers around the
ASAP7 ICG, with the test enable on ``scan_en``; the synchronizer stages are on
the free-running clocks. The gates stand at three levels.

* Unit gates. Each phase unit runs on a gate that ``csi_ctrl`` opens from the
  start of the first phase that uses the unit to 8 cycles after the done of the
  last one. The enables are registered.
* Group gates. Inside a unit, every register group with a load enable and at
  least 48 bits (the staging rows, the captured accumulators, the eigen
  vectors and their halves, the quantizer's queues and wideband sums, the lane
  accumulators and others, 44 gates in all) has a gate of its own, enabled in
  the cycles in which the group loads. The width follows from the clock energy
  of a gate and its leaf buffer against that of the flops it stops.
* Macro gates. Each SRAM has a gate of its own, on the free-running ``clk``,
  enabled by the macro's ``ce`` and its unit gate's enable. A macro therefore
  sees a clock edge exactly in the cycles in which it is accessed. Its address
  and write enable hold their last value while ``ce`` is low. The ten
  estimate banks share one write-data bus, which is not held, since the
  macros' views charge no energy to data pins.

Unit and group gates are forced open by the internal reset of their domain,
and their enables come from registers through little logic. A macro gate is
not forced open, because the reset clears every ``ce``.

.. list-table:: What a macro's clock does
   :header-rows: 1

   * - state
     - clock edges at the macro
   * - report phases, a cycle with ``ce`` high (unit gate open)
     - one edge, which takes the access
   * - any other cycle, idle included
     - none
   * - core reset
     - at most the edge that takes the reset, where ``ce`` was high before it;
       the reset clears ``ce``, and none after that
   * - scan shift (``scan_en`` high)
     - every edge, with ``ce`` and ``we`` as the chains hold them, so the
       contents are lost
   * - scan capture
     - as in the report phases

The internal reset of each domain comes from
``reset_sync`` (two stages, synchronous on both edges), forces the unit and
group gates of its domain open and drives every synchronous reset, and in scan mode the
reset input drives it directly. The configuration in ``CFG`` crosses to the
core as a held bus, copied only when the core leaves idle with ``ENABLE`` seen
high through ``cdc_sync``. ``BUSY`` crosses the other way through ``cdc_sync``.
Report done, core reset and degenerate events cross on one request and
acknowledge channel. The core collects its events in pending bits and, when
the channel is free, copies them into three held event bits and flips a
request toggle. The APB domain sees the toggle through ``cdc_sync`` and an
edge detector, whose stages are never reset and keep sampling, takes the held
bits on the edge, and returns the detector's last stage as the acknowledge,
which the core sees through ``cdc_sync``. The next request waits for it. So
``DEGENERATE`` travels as data with its ``DONE``, events land in the order in
which they happened, and no change is lost between two samples. A core reset
leaves the channel alone: a report whose ``rpt_last`` is taken at the edge
where the reset asserts is still reported, and resets that end while a
request is out share the next one. The channel is cleared only when the core
is in reset and sees the APB domain in reset, through a synchronizer of the
APB internal reset.

Test
~~~~

Full scan, 16 chains, shifted at 100 MHz on both clocks. Registers use
synchronous resets, since no ASAP7 scan flop has an asynchronous reset. No
chain mixes ``clk`` and ``apb_clk``, and none ends on a synchronizer's first
stage.

Physical design
---------------

The block is one flat layout of 302.832 um by 201.960 um, sized for 62%
utilization of the core after the scan swap, with the estimate banks along the
south edge and the covariance and coefficient banks along the north edge. Its
floorplan, pins, power grid, clock tree, scan chains, threshold voltages,
timing margins and spare cells are described, with the derivation of each
size, in :doc:`physical_design`.
