.. ===========================================================================
.. datapath.rst: TUMUT-TCA bit-exact datapath arithmetic
.. ===========================================================================

==================================
TUMUT-TCA datapath arithmetic
==================================

This document fixes every operation of the lane, the search engine and the loop
engine to the bit, so that the reference model (``model/``) and the RTL give the
same numbers. Register and field names are those of the interface specification.
All additions wrap modulo their width unless the text says saturate. ``>>>`` is an
arithmetic right shift (towards minus infinity), ``sat_n(x)`` clamps ``x`` to the
range of an n-bit signed number, and ``usat_n(x)`` to that of an n-bit unsigned
number.

1 Channel timing
================

1.1 Slots
---------

The sample crossing delivers one sample every third ``clk`` cycle. A lane
processes its three channels (local index 0, 1, 2; global index 3l + local) on
that sample in three consecutive cycles, channel 0 first. A missed read slot is
delivered as a sample with value 0 for I and Q and the ``lost`` flag set, and is
processed like any other sample.

1.2 Start
---------

A channel armed with ``START_SAMPLE`` = s processes its first sample when the
sample with ``SAMPLE_COUNT`` = s arrives. At that sample:

- carrier phase = ``CARRIER_PHASE``, carrier word = ``CARRIER_WORD``;
- code fraction = ``CODE_PHASE``, chip index = 0, code rate word = ``CODE_RATE``;
- each LFSR holds its initial state, and the XA short-cycle counters are 0;
- pilot and data secondary indices are 0;
- all accumulators, the integration count and the code period count are 0;
- best phases are 0, their energies 0, and neither is valid nor frozen.

1.3 Lane pipeline
-----------------

Each channel's state passes through the three stages of the lane's ring (A, B
and C) in three consecutive cycles, so every recurrence of this document closes
in three cycles. No carry runs through more than 16 bits within one stage, so
each 32-bit addition is split between two stages. Every value is complete
before a later step reads it, and the split is not seen at the ports or in the
records.

The stages that take the low and the high half of each addition are listed
below.

==========================================  =========  ==========
Addition                                    Low half   High half
==========================================  =========  ==========
carrier phase and carrier word (2.2)        A          B
code fraction and rate word (2.3)           A          B
sums EI to SDQ (2.6)                        B          C
integration at a code period end (3)        C          A
samples since the start, record word 1      B          C
==========================================  =========  ==========

The carry out of the code fraction advances the chip index and the LFSRs in
stage C. Stage C acts on the start, the write-back use and the integration end
of its channel from values that stage B prepares in the cycle before, with
every update of that cycle included. The search results of section 4 are read
in stage C itself.

2 Per-sample operations
=======================

2.1 Sample value
----------------

The band is ``CONFIG.band``. For codes ``ni`` and ``nq`` of that band,
``si = 2 ni - 7`` and ``sq = 2 nq - 7``. A missed slot gives ``si = sq = 0``.

2.2 Carrier NCO and wipe-off
----------------------------

The carrier phase ``theta`` is 32 bits unsigned. The table index is
``p = theta[31:27]``. The table values are

    ``cos_t[p] = round(15 * cos(2 * pi * (p + 0.5) / 32))``
    ``sin_t[p] = round(15 * sin(2 * pi * (p + 0.5) / 32))``

with round half away from zero. The tables from p = 0 to 31 are:

    ``cos_t``: 15, 14, 13, 12, 10, 7, 4, 1, -1, -4, -7, -10, -12, -13, -14, -15,
    -15, -14, -13, -12, -10, -7, -4, -1, 1, 4, 7, 10, 12, 13, 14, 15

    ``sin_t``: 1, 4, 7, 10, 12, 13, 14, 15, 15, 14, 13, 12, 10, 7, 4, 1,
    -1, -4, -7, -10, -12, -13, -14, -15, -15, -14, -13, -12, -10, -7, -4, -1

The wiped sample is

    ``I = si * cos_t[p] + sq * sin_t[p]``
    ``Q = sq * cos_t[p] - si * sin_t[p]``

After use, ``theta = theta + carrier_word`` (modulo 2^32, carrier word signed).

2.3 Code NCO and chips
----------------------

The code state is the fraction ``phi`` (32 bits unsigned) and the chip index
``k`` (14 bits). Each code (pilot, data) is the XOR of its two LFSR outputs, and
a chip bit b stands for the value ``1 - 2b``. For each code the lane keeps the
chip bits at ``k - 1``, ``k`` and ``k + 1`` (chip ``k - 1`` at ``k = 0`` is the
last chip of the previous period, and before the first chip change after a start
it is chip 0; chip ``k + 1`` at the last chip is the first chip of the next period).

- prompt chip ``P = chip(k)``
- early chip ``E = chip(k + 1)`` if ``phi[31]`` = 1, else ``chip(k)``
- late chip ``L = chip(k - 1)`` if ``phi[31]`` = 0, else ``chip(k)``

The data code has a prompt chip only. After use, ``phi = phi + rate``; a carry
out of bit 31 advances the chip: ``k = k + 1`` and each LFSR steps once. When
``k`` reaches ``CODE_LENGTH`` it becomes 0, the code period ends (section 3), and
every LFSR and XA short-cycle counter is reloaded with its initial state.

2.4 LFSR
--------

Each of the four LFSRs has a 14-bit state ``r``, taps ``t`` and a stage count N
(14 if bit 31 of its register is 1, else 13). Its output is ``r[N-1]``. One step
computes ``f = parity(r & t)`` and sets ``r = {r[N-2:0], f}``, which clears bit
13 when N = 13. A load sets all 14 bits from the initial state, so with N = 13
bit 13 of the initial state and of the taps must be 0, or the first step after
each load takes it into its feedback. The XA register of each code also has a
short-cycle count ``S``: when ``S`` is not 0 and the XA register has stepped ``S``
times since its last load, it is reloaded with its initial state instead of
stepping. With N = 13, the IS-GPS-705 XA polynomial 1 + x^9 + x^10 + x^12 + x^13
is taps 0x1B00 read with bit i - 1 standing for x^i, and S = 8190.

2.5 Secondary wipe-off
----------------------

The pilot secondary chip of the current code period is
``sec_p = SEC_PILOT[(ip + bp) mod Lp]`` where ``ip`` is the pilot secondary index,
``bp`` the best pilot phase and ``Lp`` the pilot secondary length; the data chip
``sec_d`` likewise with ``id``, ``bd`` and ``Ld``. Before the pilot best phase is
valid, ``sec_p`` is taken as 0; before the data best phase is valid, ``sec_d`` is 0.

2.6 Accumulation
----------------

With ``v(x) = 1 - 2x`` for a chip bit x, each sample adds:

==========  ==================================  ==========
Sum         Added per sample                    Width
==========  ==================================  ==========
EI, EQ      ``v(E xor sec_p) * (I, Q)``         32 signed
PI, PQ      ``v(P xor sec_p) * (I, Q)``         32 signed
LI, LQ      ``v(L xor sec_p) * (I, Q)``         32 signed
DI, DQ      ``v(D xor sec_d) * (I, Q)``         32 signed
SPI, SPQ    ``v(P) * (I, Q)``                   32 signed
SDI, SDQ    ``v(D) * (I, Q)``                   32 signed
==========  ==================================  ==========

3 Code period end
=================

When the chip index wraps, after the sample that ended the period has been
accumulated:

1. The search inputs are ``XP = (sat_16(SPI >>> sh), sat_16(SPQ >>> sh))`` and
   ``XD`` likewise from ``SDI``, ``SDQ``, with ``sh = SHIFTS.search_shift`` read
   once at the period end.
   ``SPI`` to ``SDQ`` are cleared. The search (section 4) runs on them with the
   indices ``ip`` and ``id`` of the period that ended.
2. The code period count increments (saturating at 2^16 - 1), ``ip = (ip + 1) mod
   Lp`` and ``id = (id + 1) mod Ld``.
3. The integration count n increments. The integration ends (a dump) when

   - either best phase is not valid (one code period at a time), or
   - n = ``CONFIG.int_length``, or
   - the data chip index of the next period, ``(id + bd) mod Ld`` with the new
     ``id``, is 0.

   At a dump, each of EI to DQ is sent as ``sat_16(x >>> SHIFTS.acc_shift)``, with
   the pilot-valid flag, and the sums and n are cleared. ``acc_shift`` is read
   at the dump.

The valid flags and best phases that steps 1 to 3 use are those from before the
search of step 1 updates them.

4 Secondary-code search
=======================

For a channel with local index m, pilot phase h (0 to Lp - 1) lives at address
``128 m + h`` and data phase h (0 to Ld - 1) at ``128 m + 100 + h`` of both SRAMs
of its lane. The coherent SRAM word is ``{I[15:0], Q[15:0]}`` and the energy SRAM
word is a 32-bit unsigned energy.

For each pilot phase h, with ``c = SEC_PILOT[(ip + h) mod Lp]`` for the period
that ended:

1. ``(CI, CQ) = (sat_16(CI + v(c) XP.I), sat_16(CQ + v(c) XP.Q))``.
2. If ``(ip + h) mod Lp = Lp - 1`` and the pilot search is not frozen:
   ``e = usat_32(E + ((CI^2 + CQ^2) >> SHIFTS.energy_shift))`` is written as the
   energy, and ``(CI, CQ)`` is written as 0. If ``e > best energy``, the best
   energy becomes ``e`` and the best phase h. If ``e = 2^32 - 1`` the pilot search
   is frozen: no energy or best phase of that code changes again until the next
   start.
3. Otherwise ``(CI, CQ)`` is written back.

The data phases work the same way with ``XD``, ``SEC_DATA``, ``id`` and ``Ld``.
``energy_shift`` is read at each scoring, so a write that lands inside a search
pass can give the pass's pilot and data scorings different energy shifts. The
pilot best phase becomes valid when the code period count reaches ``2 Lp``, and
the data best phase when it reaches ``2 Ld``. A frozen code keeps its best
phase, and its valid flag is still set when the count reaches ``2 Lp`` or
``2 Ld``. At the start, and after BIST, a channel's 120 addresses in both SRAMs
are written with 0 before its first code period ends.

5 Loop engine
=============

5.1 Vectoring
-------------

The engine turns each vector ``(x, y)`` of 16-bit signed values into an angle
``a`` (16 bits, 2^16 per turn) and a magnitude ``r`` with this CORDIC:

1. If ``x < 0``: ``x = -x``, ``y = -y``, ``z = 0x8000``; else ``z = 0``. ``x`` and
   ``y`` are then held in 19-bit signed form.
2. For i = 0 to 15: if ``y >= 0``, ``x, y, z = x + (y >>> i), y - (x >>> i),
   z + A[i]``; else ``x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]``, all using
   the values from before the step.
3. ``a = z`` (modulo 2^16), ``r = x``.

``A[i] = round(atan(2^-i) * 65536 / (2 * pi))``: 8192, 4836, 2555, 1297, 651, 326,
163, 81, 41, 20, 10, 5, 3, 1, 1, 0.

The four vectors of a dump are prompt pilot ``(PI, PQ)`` giving ``ap``, data
``(DI, DQ)`` giving ``ad``, early ``(EI, EQ)`` giving ``me`` and late ``(LI, LQ)``
giving ``ml``.

5.2 Discriminators
------------------

``fold(x)`` on a 16-bit signed angle returns ``x - 32768`` if ``x >= 16384``,
``x + 32768`` if ``x < -16384``, else ``x``.

- PLL: ``ep = ap`` (signed) if the dump's pilot-valid flag is 1, else ``fold(ap)``.
- FLL: ``ef = fold(ad - pad)`` (difference modulo 2^16), where ``pad`` is the
  channel's previous data angle; then ``pad = ad``.
- Data bit: ``b = 1`` if ``ad - ap`` (difference modulo 2^16, signed) is greater
  than 0, else 0. The data component lies on the in-phase arm and the pilot on
  the quadrature arm, so for bit 0 the data angle is a quarter turn behind the
  pilot angle and for bit 1 a quarter turn ahead.
- Lock: if ``|ep| < LOCK_THRESHOLD`` the 4-bit lock count increments
  (saturating at 15), else it is cleared. Lock is count >= 8.
- DLL: with ``s = me + ml`` and ``d = me - ml``, ``q = floor(|d| * 8192 / s)``
  (0 when ``s = 0``) and ``disc = q`` if ``d >= 0``, else ``-q``.

5.3 Filters
-----------

The products below are exact signed products, shifted arithmetically. The
channel's frequency integrator ``fi`` (32 bits) and the hand-over words ``cw0 =
CARRIER_WORD`` and ``rw0 = CODE_RATE`` are kept per channel.

    ``fi = fi + ((Ki * ep) >>> 8) + ((Kf * ef) >>> 8)``
    ``carrier = fi + ((Kp * ep) >>> 8)``
    ``code = rw0 + ((aid * (carrier - cw0)) >>> 16) + ((Kd * disc) >>> 8)``

``carrier - cw0`` is a 32-bit signed difference, and ``code`` is clamped to 0 to
2^31 - 1. The engine writes ``carrier`` and ``code`` back to the lane, which uses
them from the channel's first slot after the write-back arrives.

When no other dump waits for the engine, the write-back always arrives in time
for the eleventh sample after the dump's last sample and no earlier: that sample
is the first one processed with the new words, and the loop closure is 11
samples (33 ``clk`` cycles). Each dump that the arbiter serves ahead of it delays
it by at most four cycles, and the closure is then the smallest whole number of
samples that covers the delay.

5.4 Hand-over values
--------------------

At a channel's start, ``fi = CARRIER_WORD``, ``pad = LOOP_INIT[15:0]``, the data
bit is ``LOOP_INIT[16]`` and the lock count ``LOOP_INIT[20:17]``.
