Ventspils-PJC specification
===========================

Ventspils-PJC cancels the periodic jitter of one 53.125 Gb/s PAM4 receive
lane. It sits between the lane's ADC and its equalizer, resamples every ADC
word at a phase predicted from the CDR's phase error, and returns the
predicted phase to the CDR. The design is one flat ASAP7 macro with the level
name ``pjc``, closed at 1.476 GHz (678 ps) at the SS corner, 0.63 V and
100 C. The port-level behaviour is given in the interface description, and this document gives the structure, the
arithmetic, the timing and the floorplan behind it.

The limits of the level are kept in ``signoff/pjc.limits.toml``. The level,
clock, mode and port names used here are the ones that file uses.

This document describes release 1.1, which adds the adaptation freeze (the
FREEZE bit of CTRL) to release 1.0 as a functional ECO on 1.0's routed
layout. Where 1.0 behaves differently, the text says so. The ECO itself is
described in Adaptation freeze (release 1.1) below. Release 1.2 adds a
second macro, ``pjc3``, with 1.1's function at three engines, described in
the last section.

Sizing
------

``ENGINES`` in ``pjc_pkg`` sets the number of resonator engines, each with
eight tone contexts. It accepts 1 to 4 and was set after the first synthesis
to the value whose cell count lies nearest 85,000. The counts for every value
are recorded in the runs table. ``TONES`` is
``8 * ENGINES``.

The requirements' 85,000 cells is an estimate. Four engines, the most that
the requirements accept, give about 55,000 synthesized cells (55,244 in the
release run R10, 59,264 after layout), and the design is neither padded nor
cut to reach the estimate. The locked limits plan 110,000 cells, twice the
synthesized count, and hold the die to the outline fixed at RTL freeze.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in func and capture
     - Period in shift
     - Domain
   * - ``clk``
     - 678 ps
     - 10 ns
     - core: all datapaths and all SRAMs
   * - ``hclk``
     - 2.5 ns
     - 10 ns
     - fabric: AHB-Lite register block

The clocks are asynchronous to each other. There is no divided or generated
clock. Setup uncertainty is 20 ps and hold uncertainty 8 ps in every mode,
and on-chip variation is taken as 5% early and late.

Each domain has an active-low reset port, ``rst_n`` for the core and
``hresetn`` for the fabric. A reset is asserted asynchronously into a
``pjc_reset_sync`` (two flip-flops with asynchronous clear) and then passes a
``pjc_sync`` of two plain flip-flops, so that both the assertion and the
release reach the logic synchronously. Each unit takes the result through a
local reset register of its own, and every other register of the unit uses a
synchronous reset from that local register. ASAP7 has no scan flip-flop with
an asynchronous reset, and the local registers keep any reset net from
spanning the die in one cycle. Datapath registers whose contents are
qualified by a valid bit have no reset. In ``scan_mode`` both chains are
bypassed and the port drives the local reset registers' data inputs, so
the domain's registers take their reset values from the second edge after
the port falls and leave them at the second edge after it rises.

Counting the rising edges of a clock after its reset port rises (edge 1 is
the first), the local reset registers release at edge 5, so edge 6 is the
first edge at which the domain's registers leave their reset values. This
document calls it the first functional edge. When a reset port falls, the
domain's registers take their reset values from the fourth edge after it (two edges through the
synchronizer and one through the local reset register).

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - functional periods
   * - ``shift``
     - 1
     - 1
     - both at 10 ns
   * - ``capture``
     - 0
     - 1
     - functional periods (at-speed capture)

Behaviour of one reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset alone stops the core outputs (``eq_valid`` low and
``cdr_pred_phase`` zero) from the fourth edge after ``rst_n`` falls at the
latest, and the
core ignores ``adc_valid``, ``adc_data`` and ``cdr_pd_error`` until its first
functional edge. The core's configuration returns to its reset value (``RUN``
0, no tone enabled). The coefficient banks and the tone regfiles keep their
contents. A write-back due at the fourth edge after ``rst_n`` falls still
lands, and later ones are dropped. The core raises a reset flag towards the fabric while it is in
reset and holds it for 16 cycles after its first functional edge, so that the
fabric sees even a one-cycle reset. While the fabric sees the flag, every AHB
access that needs the core, including one already waiting, ends with an ERROR
response. When the flag falls, the fabric sends its configuration registers
to the core again, and accesses that need the core wait until that transfer
has completed.

A core reset alone clears the core's copy of FREEZE with the rest of its
configuration. The fabric keeps FREEZE in CTRL and sends it again with the
configuration when the flag falls, so the core is frozen again from the
frame boundary that takes the resent configuration. No tone is enabled in
between, so no a or g moves, and the tones restart from cleared state with
the a and g that they held when the reset came.

A fabric reset alone returns the fabric registers to their reset values and
sends no configuration, so the core keeps running with the last one it took.
A frozen core therefore stays frozen while CTRL reads FREEZE as 0, until CTRL
is written. The interface description gives the order of writes that keeps
the tones running.
An access in flight towards the core is abandoned by the fabric, and the core
completes or drops it on its own copy of the address and data, which have no
reset. The fabric raises no request towards the core for 32 ``hclk`` cycles
after its first functional edge, which is longer than the longest core access
(24 ``clk`` cycles, about 16 ns). An access that arrives in that time is
accepted and waits. ``hreadyout`` is low while the fabric is in reset, so no
transfer is accepted then.

Data formats
------------

All values are two's complement. Arithmetic shifts to the right round towards
minus infinity (truncation by arithmetic shift), and ``sat_n(v)`` clips
``v`` to the range of an n-bit signed value.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Weight of one LSB
   * - ADC sample, interpolator coefficient
     - 7
     - sample: one ADC step; coefficient: 1/64
   * - equalizer sample
     - 8
     - half an ADC step
   * - phase-detector error ``cdr_pd_error``, decimated error
     - 14
     - 1/1024 UI
   * - resonator state s1, s2
     - 22
     - 1/1024 UI
   * - frequency coefficient a
     - 18
     - 2^-16 (a = 2 cos w)
   * - gain g
     - 18
     - 2^-17
   * - tone output
     - 16
     - 1/1024 UI
   * - predicted phase ``cdr_pred_phase``
     - 12
     - 1/1024 UI
   * - interpolator phase
     - 10
     - 1/1024 UI, saturated to [-1/2, +1/2) UI
   * - phase index
     - 6
     - 1/64 UI

Sample 0 of a word is the earliest in time and sits in the lowest bits:
sample i of ``adc_data`` is bits ``7*i+6 : 7*i`` and sample i of ``eq_data``
is bits ``8*i+7 : 8*i``.

Timing-error front end (``pjc_gcf``)
------------------------------------

The error is registered at the north pins on every edge and carried one
cycle to the front end. Let x[n] be the value of ``cdr_pd_error`` taken at
functional edge n (edge 6 + n after ``rst_n`` rises). The front end is a
third-order generalized comb filter that decimates by 8 in three stages of
2, in the nonrecursive form of Laddomada, *Generalized Comb Decimation
Filters for Sigma-Delta A/D Converters: Analysis and Design*, IEEE TCAS-I,
2007 (Section V, Fig. 8 and Fig. 11). Each stage is one zero at z = -1
followed by a pair of rotated zeros, and its multiplier is a sum of signed
powers of two (Section VII):

.. math::

   H_i(z) = (1 + z^{-1})(1 + c_i z^{-1} + z^{-2})

Stage i takes its input sequence v_i (v_0 = x), forms
u[n] = v_i[n] + v_i[n-1], and produces one output for every two inputs:

.. math::

   v_{i+1}[m] = (u[2m+1] + C_i(u[2m]) + u[2m-1]) >>> 3

.. list-table::
   :header-rows: 1

   * - Stage
     - Rate (of clk)
     - c_i
     - C_i(s)
   * - 0
     - 1
     - 2 - 2^-8
     - (s << 1) - (s >>> 8)
   * - 1
     - 1/2
     - 2 - 2^-6 - 2^-8
     - (s << 1) - (s >>> 6) - (s >>> 8)
   * - 2
     - 1/4
     - 2 - 2^-4 - 2^-6
     - (s << 1) - (s >>> 4) - (s >>> 6)

The coefficient c_i = 2 cos(theta_i) places the stage's rotated zeros at
z = -exp(+-j theta_i). The rotation takes the reference's zero rotation for
N = 3 (Section II, Table I) with the tones' band taken as 1/64 of the input
rate. The copy of the reference held by the project has lost the figures of
Table I, and the values above are not one rule's: with the band edge at 1/64
of the input rate, they place the rotated zeros at 0.64, 0.71 and 0.71 of the
band edge from each folding band's centre. They are listed as an open point
in the design review table. The three stage gains, (2 + c_i)/4, are 0.999,
0.995 and 0.980 after the shift by 3, and every stage output
fits 14 bits with no saturation (the extreme is -8184 for a full-scale
negative input).

The decimated error D[j] = v_3[j] completes with x[8j+7]. Samples before
x[0] are zero. Each stage is one register stage, so D[j] is registered four
edges after x[8j+7] is registered at the pins. The stage history registers
are cleared by reset.

The front end also holds the slot counter, which runs on the ungated clock
and sets the frame for the whole core. A frame is the 8 cycles between
decimated errors.

The front end's clock gate covers the pin register, the transport register
and the three stages, but not the slot counter. It is open while any tone is
enabled in the core's configuration, and during its local reset. While it is
closed every register behind it holds its value, so a decimated error that
follows a reopening can include samples from before the gate closed.

Resonator engines (``pjc_engine``)
----------------------------------

Each engine serves eight tone contexts, context c in slot c of every frame.
Tone k lives in engine k / 8 as context k mod 8. Each context keeps its state
in two ``pjc_rf_32x46`` regfiles (``fakeregfile_32x46``) at address c:

.. list-table::
   :header-rows: 1

   * - Regfile
     - Bits 21:0
     - Bits 43:22
     - Bits 45:44
   * - state
     - s1 (latest state)
     - s2 (state before it)
     - zero

.. list-table::
   :header-rows: 1

   * - Regfile
     - Bits 17:0
     - Bits 35:18
     - Bits 40:36
     - Bits 45:41
   * - coefficient
     - a (frequency coefficient)
     - g (gain)
     - fa (fraction of a)
     - fg (fraction of g)

Each loop coefficient carries five fraction bits below it (F = 5): the loops
update A = 32 a + fa and G = 32 g + fg, while the 18-bit a and g alone are
used in the products and read over the AHB. The update of tone k in frame j
uses e = D[j] and the engine's dither word d, a 16-bit value:

.. math::

   p &= (a \cdot s1) >>> 16 \\
   s &= sat_{22}(p - s2 + e) \\
   y &= sat_{16}((g \cdot s) >>> 17) \\
   A' &= sat_{23}(A + ((e \cdot s1 \cdot 2^{15 - KA} + d \cdot 2^{14}) >>> 30)) \\
   G' &= sat_{23}(G + ((e \cdot s \cdot 2^{15 - KG} + d \cdot 2^{14}) >>> 30))

with a' = A' >>> 5, fa' = A' mod 32, g' = G' >>> 5 and fg' = G' mod 32. The
loop products are truncated by arithmetic shift at 1/32 LSB of a and g, after
d has been added in the 16 bits below that point. Without d every term would
carry a mean bias of half its last bit, downwards, whatever the sign of the
product. The tone output depends only on g times the resonator's amplitude,
and nothing in the loops pulls g back along that line, so the bias would move
g without bound, and a would run away once its own products became small
against the bias. With d spread evenly over its range the expected term
equals the exact product, small products included, so neither loop
accumulates a bias and a keeps tracking 2 cos w of the jitter.

d comes from a 16-bit Galois register with the feedback polynomial
x^16 + x^14 + x^13 + x^11 + 1 (``d' = (d >> 1) xor (0xB400 if d[0] = 1)``),
one for each engine and shared by its eight contexts. It takes its seed
0xACE1 at the core reset and once the engine has had no tone enabled at nine
slot reads in a row, and it steps after every enabled slot whose e is not
zero. A slot uses the word held before its own step. A slot with e = 0 has
zero loop products, and d, which stays below the fraction's LSB, leaves A and
G as they are.

The write-back stores (s, s1) as the new (s1, s2) and (a', g', fa', fg') as
the new (a, g, fa, fg). y is the tone output. KA and KG are the loop gains of
the configuration, as shift counts from 0 to 15. A tone write over the AHB
sets its field and clears that field's fraction.

A frozen slot (FREEZE set in the configuration that the slot samples) takes
e = 0 in the two loop products alone, so a, g and their fractions are kept
exactly, while d still steps and
s, y and the state write-back use the frame's error as usual. Release 1.0
has no frozen slot.

Slot schedule
~~~~~~~~~~~~~

Let E be the edge at which x[8j+7] is registered at the pins. The read of
context c in frame j is captured by both regfiles at edge R = E + 2 + c.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - R
     - read address captured by both regfiles
   * - R+1
     - regfile outputs registered
   * - R+2, R+3
     - a x s1, two pipeline stages
   * - R+4
     - new state s, with e = D[j] registered together with the context; the
       loop products' error operands, zero in a frozen slot, and whether e is
       zero
   * - R+5, R+6
     - tone output g x s, loop products with the dither word (which steps at
       R+5 when e is not zero) and coefficient updates
   * - R+7
     - write-back captured by both regfiles, tone output taken by the summer
   * - R+8
     - next read of the same context

D[j] is registered by the front end at E + 4 and carried one cycle into the
engines (E + 5), so the captures at R + 4 = E + 6 + c, for c = 0 to 7, all
see D[j]. Registering the error with the context at R + 4 keeps the loop
products of the last context of a frame on that frame's error. A context is
never read and written in the same cycle, and its write-back lands one cycle
before its next read. Assertions in the engine check both on the regfiles'
pins in every testbench run, and are left out of synthesis.

Enables and seeding
~~~~~~~~~~~~~~~~~~~

A slot samples its tone's enable, FREEZE, KA and KG from the configuration
in the cycle before R and carries them through the pipeline, so all eight
slots of a frame see one value of each. A disabled slot reads nothing, writes
nothing and delivers a zero output to the summer. The first enabled slot of a
tone after a disabled one takes s1 = s2 = 0 in place of the regfile's state,
so the state is cleared in the tone's first slot after it is enabled; a and g
are taken from the regfile as written. A tone enabled while frozen starts the
same way and then keeps its a and g.

The engine's clock gate is open while any of its tones is enabled, for 16
cycles after the last one is disabled (so every context passes one disabled
slot and the summer's copy of its output is cleared), while a tone access
waits, and during its local reset. Disabled engines also hold their regfiles'
chip enables low and their multiplier operands still. The dither register
takes its seed in the second half of that drain, from the ninth cycle with no
tone enabled, when no enabled slot is left in the pipeline. A tone enabled
again therefore starts from the seed, as the model assumes, unless another
tone of the engine kept it running.

Tone access
~~~~~~~~~~~

The AHB reaches a tone's a and g through the engine. A read is served in the
tone's next slot: the coefficient regfile is read at R (enabled or not) and
the value registered at R + 1 is returned. A write to a disabled tone is
made through the coefficient regfile's write port at R + 7 of the tone's
next slot, with the write mask covering only the written field and its
fraction, which it clears. A write to
an enabled tone is allowed only while the core is frozen. It is served in
the tone's next slot, whose operand register takes the written field in
place of the regfile's at R + 1, with a zero fraction, so that the slot
computes with the written value and its write-back at R + 7 stores it with
the other field as read.
The core refuses a write to an enabled tone while it is not frozen, with an
error, on its own copy of the enables and of FREEZE. Release 1.0 refuses
every write to an enabled tone. A write is acknowledged after its
write-back at R + 7, so a later access to the tone sees it.

Prediction summer (``pjc_summer``)
----------------------------------

The summer keeps one 16-bit register for each tone. At R + 7 of each slot
that its engine delivers, the register takes the tone output of an enabled
slot and zero for a disabled one. The registers are cleared by reset. Every
cycle the summer adds all registers, each masked by the core's copy of its
tone's enable, in a two-stage tree, and saturates the sum to 12 bits. The
mask acts on the tree's inputs, so a configuration applied at edge B
reaches ``cdr_pred_phase`` after edge B + 3.

Let P(t) be that saturated sum held after edge t. ``cdr_pred_phase`` is
registered at the north pins and shows P(t) after edge t + 1. A tone's new
output reaches ``cdr_pred_phase`` at R + 10.

For the interpolator the summer ramps the phase linearly from P(t-1) to P(t)
across the nine slice pairs. The phase of pair k (k = 0 to 8) after edge t+2
is

.. math::

   \phi_k = sat_{10}(P(t-1) + (((P(t) - P(t-1)) \cdot W_k) >>> 4))

with W = 2, 4, 5, 7, 9, 11, 12, 14, 16 (the nearest sixteenths of
(k + 1) / 9). The phase index of the pair is the top six bits of
phi_k, that is (phi_k >>> 4) taken modulo 64. Row 0 holds phase 0, row 31
holds +31/64 UI and row 32 holds -1/2 UI. Because phi_k saturates to
[-512, +511], a large phase never wraps to the opposite row.

The summer's clock gate is open while any tone is enabled, for 24 cycles after
the last one is disabled, and during its local reset.

Polyphase interpolator (``pjc_interp``, ``pjc_interp_pair``)
------------------------------------------------------------

Output sample n of a word is the sum of four taps over input samples n-3 to
n. Samples -3 to -1 are the last three samples of the previous valid word
(the kept samples), so an output word needs only its own input word and
never waits for the next one. Slice pair k serves samples 2k and 2k+1 and
has its own ``pjc_sram_64x28`` bank (``fakeram7_64x28``) of 64 rows. Row r of
bank k holds four coefficients, c0 in bits 6:0, c1 in 13:7, c2 in 20:14 and
c3 in 27:21, and output sample n of pair k is

.. math::

   y_n = sat_8((\sum_{i=0}^{3} c_i \cdot x_{n-i} + 16) >>> 5)

which rounds half up.

The ADC register at the west pins captures ``adc_data`` and the valid bit
``adc_valid & RUN`` at edge T, where RUN is the configuration's value that
also enables the banks' reads at edge T. At the same edge each bank captures
its pair's phase index from the transport register beside it, so the
coefficients are registered together with the window. A word captured at
edge T therefore uses the phase index computed from P(T-4) and P(T-5), the
``cdr_pred_phase`` values shown after edges T-3 and T-4.

.. list-table::
   :header-rows: 1

   * - Edge
     - Sample path (ADC register to equalizer register)
   * - T
     - ADC input register at the west pins, bank read
   * - T+1
     - window register at each pair, coefficient register from the bank
   * - T+2
     - partial products of all four taps and the rounding constant, in one
       carry-save tree
   * - T+3
     - carry-save tree, continued
   * - T+4
     - one carry-propagate add, round and saturate
   * - T+5
     - equalizer output register at the east pins

``eq_valid`` follows the registered valid bit five edges later, and
``eq_data`` changes only with a valid word. Throughput is one 18-sample word
per cycle with no stall. The banks' clocks and chip enables follow RUN (and a
waiting bank access), because a word's valid bit is not known before the edge
at which the bank reads. Only the pairs' registers are gated by valid. The
kept samples are cleared on a core reset and at the edge after RUN rises, and
the window clock gate is opened for those edges. Nothing in a pair needs
clearing then, so the pair gates follow their valid bits alone.

A 7 x 7 product is never resolved on its own, since a full product in one
stage misses 678 ps at SS by about 120 ps.

With RUN at 0 the interpolator stops, ``eq_valid`` stays low, and the banks
can be written and read from the AHB. With RUN at 1 a bank access gets an
ERROR response, because the single-port banks are read every cycle.

Latency budgets
---------------

.. list-table::
   :header-rows: 1

   * - Error path, from the error register to the bank address
     - Cycles
   * - transport and three decimation stages
     - 4
   * - decimated error into the engines
     - 1
   * - new state (context 0)
     - 1
   * - tone output
     - 2
   * - tone register and two-stage sum
     - 3
   * - ramp and phase index
     - 2
   * - transport to the bank address
     - 1
   * - total
     - 14

The latency counts from the error sample that completes a decimated output.
The frame fill (0 to 7 cycles) and the wait for a tone's slot (0 to 7
cycles) come from decimation by 8 and are not counted. The limit is 16
cycles. The sample path is 5 cycles against a limit of 6, which leaves one
stage for transport if the layout needs it.

Register block and crossings (``pjc_regs``, ``pjc_cdc``)
---------------------------------------------------------

The register block is an AHB-Lite slave on ``hclk``. Its map and responses
are in the interface description. Writing the control register sends the
configuration (RUN, FREEZE, the tone enables and the loop gains) to the core, where
it takes effect at the next frame boundary (the edge before context 0's read)
so that every context of a frame sees one configuration. In terms of
functional edges, a configuration is applied at an edge whose index is a
multiple of 8, which is also the edge that takes the first sample x[8j] of a
frame. The write completes
only after the core has taken it, so later accesses see it.

Configuration, tone and bank accesses cross as one four-phase request and
acknowledge handshake on levels, never toggles. The fabric holds the
request's address and data, in registers with no reset that load only when a
request is raised, while the request is high and ``hreadyout`` low. The
fabric raises a request only while the synchronized acknowledge is low, and
the core serves a request only after it has seen the request low once since
its own reset. A request carries a configuration bit of its own, and the core takes a
request as a configuration on that bit alone, never from the address. The
configuration travels in the request's address and data registers, with RUN
in address bit 0, KA in bits 4:1, KG in bits 8:5, FREEZE in bit 9 (0 in
release 1.0) and the tone enables in the data. Since each transfer completes
only after the handshake's round trip, two configurations are applied at
least two frame boundaries apart. The core checks its own RUN, FREEZE and
tone enables when it serves an access and returns an error bit with the
acknowledge, which the fabric turns
into an ERROR response. The acknowledge, the error bit and the read data come
back the same way. Every synchronizer is a ``pjc_sync`` of two flip-flops.

Crossings are bounded by ``set_max_delay -ignore_clock_latency`` at 678 ps
with ``set_false_path -hold``, never by clock groups.

Clock gating, power and scan
----------------------------

Every gate is a ``pjc_clock_gate`` (``ICGx*``) whose test enable is
``scan_en``. There is one at the root of each engine, one for the summer, one
for the front end, one for the window, one for each slice pair (opened by RUN
and the valid bit of its stage) and one for each bank (opened by RUN or a
waiting access). Every functional gate is open while its unit's local reset
is asserted. Synthesis infers further gates for register enables below them.

The power targets are standard-cell power at idle (lane up, ``adc_valid``
low, no tone enabled) at most 15% of full load, and at partial load (one
engine enabled, live traffic) at most 75%. The requirements state the
partial load as one engine of three. With four engines the partial run
enables one engine of four (``TONE_EN`` 0x000000ff), a lighter load than a
third of the engines, and the half run enables two of four (``TONE_EN``
0x0000ffff), a heavier one. Both are held to the 75% limit, so the half run
bounds the requirements' case. They are measured from
testbench activity on the routed netlist. SRAM power is taken as 1.2 mW a
bank and 1.6 mW a regfile for the IR analysis, and figures that rest on it
are estimates.

Scan is full, with 16 chains. ``scan_in[15]`` to ``scan_out[15]`` carries the
``hclk`` registers and the other 15 chains carry the ``clk`` registers,
balanced within 10% of each other. The ``hclk`` chain holds every fabric
register (153), which is fewer than a ``clk`` chain (571 or 572), since
clocks are not mixed. Chains never mix clocks and never end on a
synchronizer's first stage. Flip-flops are swapped for ``SDFHx*`` after the
floorplan and stitched by location after global placement. After the clock
tree, each chain keeps its registers and ends and is reordered a leaf of the
tree at a time, leaves from the latest mean clock arrival in 10 ps bins, so
that a shift path stays on one leaf or leads into an earlier or equal leaf.
``scan_en`` reaches the scan flip-flops and clock gates through its own
buffer tree. The constraints of every mode hold it constant, so the layout
flow leaves it free in ``shift`` mode, where it is timed as a data input at
the shift period and its tree gets slew and capacitance repair. ``SDFHx*`` has
only QN, so a chain inverts at each stage, and the scan-shift simulation
knows each chain's parity. Until the chains are stitched ``scan_out`` is
tied low.

Vt: LVT for flip-flops, clock cells and logic, SLVT only where repair needs
it (at most 25% of cells), and RVT where slack allows.

Floorplan
---------

The outline is a rectangle with a 2:1 aspect ratio, long side east-west,
sized for 63% utilization of the core by the scan-replaced cells, the macros
and the taps. The floorplan derives it from the synthesized netlist, and the
outline was fixed at RTL freeze with these figures:

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area (um2)
   * - logic cells
     - 46,514
     - 5,472.4
   * - flip-flops, after the scan swap (SDFH)
     - 8,730
     - 3,188.4
   * - macros (nine banks, eight regfiles)
     - 17
     - 1,607.2
   * - taps (estimate)
     - 1,880
     - 54.8
   * - total, over 0.63
     -
     - 16,385.4
   * - core, 334 rows of 3,380 sites (182.520 x 90.180 um)
     -
     - 16,459.7
   * - die, with a 1.08 um margin (184.680 x 92.340 um)
     -
     - 17,053.4

The core is the smallest whole number of rows and sites at 2:1 that holds
the total, and gives 62.8% utilization at the floorplan.

The outline stays fixed through later changes of the RTL. The tone loops'
dither logic (two carry-save rows and a 16-bit register in each engine)
came after the freeze, and with it the netlist derives 340 rows of 3,440
sites at 63%. The floorplan holds the frozen outline instead, at 65.2%
utilization (50,034 logic cells and 8,958 flip-flops from synthesis), and
the floorplan check bounds it at 66%. This departs from the 63% starting
utilization because the outline may not grow.

.. list-table::
   :header-rows: 1

   * - Band
     - Contents
   * - north, about half the height
     - front end under the CDR pins at the centre; the engines side by side
       from west to east, each with its two regfiles against the north edge,
       clear of the CDR pins, pins facing the engine's logic
   * - centre line
     - prediction summer at the middle of the die, where tone outputs meet
       and phases fan out
   * - south, about 40%
     - the nine banks along the top of the band in two staggered rows, pair
       k under bank k, pairs 0 to 8 from west to east; ADC pins on the west
       edge and equalizer pins on the east edge within this band
   * - south strip
     - register block and crossings under the AHB, clock, reset and scan pins

Macros are placed by script from queries on their masters, in R0 or MY (pins
on their west or east edge, facing their logic), on the manufacturing grid,
with halos. No row segment between two macros, or between a macro and the
core edge, is shorter than 14 um unless it is blocked for placement, because
such rows get no taps. West and east pins are on M4, north and south pins on
M5. The pin placer's result follows the netlist, so the layout places every
signal pin from a table of release 1.0's layout (the floorplan's pins and the
scan pins that the chain stitching placed), and the macro keeps its pins
through a change of its logic.

The power grid has M1 and M2 rails, M5 and M6 straps, and a full M8 and M9
mesh that carries the block's power pins. SRAM supply pins are joined by a
macro grid. Signals are routed on M2 to M7 and reach the cells' M1 pins
through vias, and M8 and M9 carry power only. Static IR
drop is at most 2.5% on each rail.

The ``clk`` tree is rooted at its south pin. Clock gates sit at the centre of
their loads. Clock wires are on M5 and above with a double-width,
double-spacing rule on the trunk, and skew is bounded.

Clock trees
~~~~~~~~~~~

The tree builder builds the register tree with the SRAM clock pins taken
off. Each SRAM clock pin then hangs, through a buffer of its own beside the
pin, on the register tree, and is moved by a tap buffer of its own to the net
of its gating branch whose arrival gives its inputs 15 ps of hold slack at
FF, as far as the setup slack of those inputs at SS allows with 80 ps kept
for routing and repair. A bank's own gate, which drives only the bank, is
moved the same way within the branch above it. The SRAMs need 50 ps of hold
at their inputs, and this deliberate skew gives it from the clock instead of
delay cells; the read data gain what the inputs lose. The scan chains are
ordered after the tree a leaf at a time (see Clock gating, power and scan).

The trees of the signed-off layout (run R10), late arrivals from the clock
port in mission mode, and the spread within each group:

.. list-table::
   :header-rows: 1

   * - Group
     - Levels (buffers + gates)
     - SS min / mean / max (ps)
     - Skew at SS
     - FF min / mean / max (ps)
     - Skew at FF
   * - ``clk`` registers (8,281)
     - 3 to 7 buffers, 0 to 2 gates
     - 225.6 / 241.4 / 259.8
     - 34.2
     - 123.9 / 139.3 / 150.0
     - 26.1
   * - ``clk`` clock gates (526)
     - 1 to 6 buffers, 0 or 1 gate
     - 76.2 / 200.7 / 221.9
     - (levels differ)
     - 47.7 / 116.6 / 131.2
     - (levels differ)
   * - ``clk`` SRAM clock pins (25)
     - 3 to 6 buffers, 1 gate
     - 161.4 / 225.2 / 298.1
     - 136.8 (deliberate)
     - 85.4 / 127.3 / 174.0
     - 88.6 (deliberate)
   * - ``clk`` port registers (298)
     - 5 to 7 buffers, 0 or 1 gate
     - 231.5 / 237.5 / 244.4
     - 12.9
     - 128.6 / 136.2 / 141.5
     - 12.9
   * - ``hclk`` registers (155, 123 of them port registers)
     - 1 or 2 buffers, 0 or 1 gate
     - 81.0 / 82.6 / 84.0
     - 3.0
     - 46.0 / 47.9 / 49.8
     - 3.8
   * - ``hclk`` clock gates (5)
     - 1 buffer
     - 53.0 / 54.6 / 55.8
     - 2.8
     - 31.2 / 33.0 / 34.2
     - 3.0

The port registers lie within 9.8 ps of the mean arrival of all ``clk``
registers at SS (10.6 ps at FF), and the ``hclk`` ones within 1.9 ps. Bank
and regfile write clocks come 5 to 80 ps before the mean register arrival
at SS, and regfile read clocks, whose read addresses have the least setup
slack, 2 to 57 ps after it. The figures come from ``make records``
(``scripts/clock_pins.tcl`` and ``scripts/clock_tree.py``); the run record
on the clock trees gives each SRAM pin with the slack that placed it.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Outside delay
     - Left inside after 20 ps uncertainty
   * - ADC inputs
     - 271 ps
     - 387 ps from the pin to the first register
   * - equalizer outputs
     - 305 ps
     - 353 ps from the last register to the pin
   * - CDR inputs and outputs
     - 441 ps each
     - 217 ps on each side, so every CDR bit has its own register at its pin
   * - AHB inputs and outputs
     - 50% of 2.5 ns
     - 1.23 ns

Minimum outside delays are 0 ps, so every port path meets hold with no outside
margin. Ports are driven by ``BUFx2_ASAP7_75t_L`` and loaded with 2 fF in
every mode.

Adaptation freeze (release 1.1)
-------------------------------

FREEZE lets the lane's firmware hold every tone's frequency coefficient and
gain while the CDR relocks or the link retrains, without disabling the
tones, whose state a disable clears. A frozen tone keeps ringing and its
output keeps reaching the summer, ``cdr_pred_phase`` and the interpolator,
so the cancellation goes on with the coefficients that it had. When FREEZE
is cleared, the loops adapt again from those coefficients.

FREEZE follows the rest of the configuration. It is written in CTRL, sent
with the configuration transfer and taken by the core at the next frame
boundary, and a slot samples it with its tone's enable. It adds no port and
no clock-domain crossing.

.. list-table::
   :header-rows: 1

   * - Register
     - Unit
     - Clock
     - Reset
     - Function
   * - ``ctrl_freeze``
     - ``pjc_regs``
     - ``hclk``
     - 0
     - CTRL bit 1, sent in the request's address bit 9
   * - ``cfg_freeze``
     - ``pjc_cdc``
     - ``clk``
     - 0
     - the core's copy, taken at the frame boundary
   * - ``slot_freeze[3:0]``
     - ``pjc_engine``
     - engine's gated clock
     - none (qualified by the slot's enable)
     - FREEZE of the slots from R to R + 3

Two selects carry the change into each engine, and neither lies on the
coefficient write-back path (the loop products' sums, their saturation and
the coefficient write data at R + 6), which is among the engine's longest.
The error operands of the loop products are forced to zero at R + 4, after
the error's shift by 15 - K, and the written field, with a zero fraction,
replaces the regfile's read data at R + 1. With a zero error operand the
carry-save product is the addend alone, so the sum, shift and saturation
return a and g with their fractions unchanged.
The core's check of a tone write gains FREEZE as one more term.

Each new flip-flop is a scan flip-flop. It takes the clock leaf of a
neighbouring register of release 1.0 under the same gate and is stitched
into the shift path just ahead of a chained register, never at a chain's
end, so every chain keeps its ends and gains one inverting stage for each
new flip-flop. The chain lengths and parities of release 1.1 are given in
the integration notes.

The change is made as an ECO on release 1.0's routed layout, which stays
buildable as it is. The patch of the RTL, the model and the testbench is
applied to a copy of the sources, the copy is synthesized, and the fan-in
cones of the registers that the change adds or alters are carried into 1.0's
final database. The new flip-flops are scan flip-flops stitched into the
chains of their clocks, the logic that the change leaves without loads is
removed, and every cell of 1.0 keeps its place. The ECO's figures and its
sign-off are recorded in the runs table.

Derivative ``pjc3`` (release 1.2)
---------------------------------

``pjc3`` is a second macro built from the same design: release 1.1's
function, FREEZE included, at ``ENGINES`` = 3, which is the size the
requirements plan (24 tones and 15 SRAMs: the nine coefficient banks and
six regfiles). Its level name, top module, LEF macro, GDS top cell and
Liberty cell are all ``pjc3``, so one chip can hold both macros. Clocks,
modes, ports, port prefixes, edges, port budgets, layers and the power and
Vt rules are those of ``pjc``, and every section above holds for ``pjc3``
with 24 tones in place of 32, except where this section says otherwise.
The ECO rules of release 1.1 do not apply: ``pjc3`` is laid out from its own
synthesis, and its chains are stitched as ``pjc``'s, after global
placement. Its limits are kept in ``signoff/pjc3.limits.toml``: those of ``pjc`` with
a cell ceiling of 95,000 and a die of at most 15,000 um2.

No RTL file is copied or edited for the derivative. Its sources are made in
the build folder from the project's own: the release 1.1 change is applied,
``ENGINES`` is set to 3 in the package, the top module is renamed ``pjc3``,
and the model of that copy writes its cases. Synthesis, layout, views and
checks are the same scripts as for ``pjc``, driven by the level's settings.

What differs from ``pjc``
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ``pjc``
     - ``pjc3``
   * - engines, tones
     - 4, 32
     - 3, 24
   * - SRAMs
     - 17 (9 banks, 8 regfiles)
     - 15 (9 banks, 6 regfiles)
   * - STATUS bits 19:16
     - 4
     - 3
   * - TONE_EN bits 31:24
     - enable tones 24 to 31
     - read 0, writes ignored
   * - TONE_FREQ and TONE_GAIN of tones 24 to 31
     - as every tone
     - ERROR, no effect
   * - partial load of the power targets
     - one engine of four (bounded)
     - one engine of three (measured)
   * - outline
     - 184.680 x 92.340 um
     - 170.640 x 85.320 um
   * - scan chains (see below)
     - 15 ``clk`` chains of 571 or 572, ``hclk`` chain of 153
     - 15 ``clk`` chains of 484 or 485, ``hclk`` chain of 142

The summer's adder tree, the engines' enables and the core's refusal of a
tone access all follow ``TONES``. A tone at or above ``TONES`` has no
context, so the core refuses its access with an error whatever its enable
and FREEZE, and TONE_EN has no flip-flop for it.

Scan chains of ``pjc3``
~~~~~~~~~~~~~~~~~~~~~~~

``pjc3`` has the 16 chains of ``pjc``, stitched by the same rules. The
``hclk`` chain is shorter than release 1.1's (154) by the eight TONE_EN
flip-flops of tones 24 to 31 and by four bits of the request data, which is
28 bits wide at 24 tones (the bank row). Each stage inverts, so a chain's
parity is its length's.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Parity
   * - 0, 2, 4, 6, 8, 10, 12
     - ``clk``
     - 484
     - even
   * - 1, 3, 5, 7, 9, 11, 13, 14
     - ``clk``
     - 485
     - odd
   * - 15
     - ``hclk``
     - 142
     - even

Power targets at three engines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirements' partial load is one engine of three enabled with live
traffic, which is ``TONE_EN`` 0x000000ff on ``pjc3``. It is measured
directly and held to 75% of full load. The run with two engines of three
(0x0000ffff) is measured too, without a limit, since the requirements set
none for it, beside idle (15%) and full load with FREEZE set. Full load with FREEZE set is also measured on release 1.1's layout.
SRAM figures remain estimates, as for ``pjc``.

Outline
~~~~~~~

The outline follows ``pjc``'s rule from the derivative's first synthesis
(47,407 cells, 7,414 of them flip-flops, 7,985.7 um2): 63% of the core by
the scan-replaced cells, the macros and the taps, a 2:1 die with the long
side east-west, whole rows and sites, and the same 1.08 um margin.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area (um2)
   * - logic cells
     - 39,982
     - 4,650.0
   * - flip-flops, after the scan swap (SDFH)
     - 7,410
     - 2,704.2
   * - macros (nine banks, six regfiles)
     - 15
     - 1,402.9
   * - taps (estimate)
     - 1,651
     - 48.1
   * - total, over 0.63
     -
     - 13,976.5
   * - core, 308 rows of 3,120 sites (168.480 x 83.160 um)
     -
     - 14,010.8
   * - die, with a 1.08 um margin (170.640 x 85.320 um)
     -
     - 14,559.0

The die is within the 15,000 um2 goal, and the synthesized count is half
of the 95,000-cell ceiling. The outline is fixed with these figures. Since
the tone loops' dither logic the netlist derives 310 rows of 3,140 sites,
and the floorplan holds the fixed outline at 63.9% utilization, as for
``pjc``. The four flip-flops of the reset synchronizers
are not scan-replaced and are counted as logic.

Floorplan for three engines
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bands, edges and layers are those of ``pjc``, and the macros are placed
by the same queries. The pins were placed by ``pjc``'s placer rules in
release 1.2, and the layout places them from a table of that release's
layout since, as for ``pjc``. The placement may take SLVT cells, and after
the routed repair the threshold-voltage recovery turns them back to LVT
where their paths keep 5 ps, as for ``pjc3_56g``: with the engines' loop
updates carrying fraction bits and the held pins, the clock tree left the
loop products 36 ps short at its repair without them. The engines take three columns of the
north band, a third of the core wide (56.2 um), each with its state regfile
at the west side and its coefficient regfile at the east side against the
north edge. The banks run west to east at a pitch of 19.231 um in two
staggered rows at the top of the south band.

Two things differ from ``pjc`` because the engine count is odd. The middle
engine's column is centred on the die, so the CDR pins' stretch of the
north edge (13 um at the centre) lies over that engine's logic, where in
``pjc`` it lies over the boundary of two engines. The front end (``pjc_gcf``,
which takes ``cdr_pd_error``) and the summer (which drives
``cdr_pred_phase``) share that stretch with the middle engine. Its regfiles
stand at its column's sides (56.2 and 106.2 um from the core's west edge),
well clear of the stretch, so the rule that moves a regfile out of it has
nothing to move, and the 43.9 um between them leaves room for both. The
engines' outputs and the front end's error meet at the summer on the centre
line either way. The sample pins have a shorter edge: 127 ADC pins on the
west and 145 equalizer pins on the east edge lie between the south strip
and the upper bank row, a stretch of about 26 um on M4.

Speed grade ``pjc3_56g`` (release 1.3)
--------------------------------------

``pjc3_56g`` is ``pjc3`` closed again at a faster core clock, for the
retimer's 56.25 Gb/s grade: PAM4 at 28.125 GBd, whose baud rate over 18 is
1.5625 GHz, a 640 ps period at SS, 0.63 V, 100 C. It is a drop-in
replacement for ``pjc3``: a chip swaps one macro for the other without
touching its floorplan, its top-level routing or its clock balance. Its
level name, top module, netlist, LEF macro, GDS top cell and Liberty cell
are all ``pjc3_56g``, so that both grades' views can stand side by side.
Its limits are kept in ``signoff/pjc3_56g.limits.toml``: those of ``pjc3``
with the clock and the SRAM power figures below, ``pjc3``'s planned size of
95,000 cells kept (sign-off accepts 1.5 times the planned size; the grade's
first synthesis gave 48,448 cells) and a die of at most 14,559.1 um2,
``pjc3``'s.

What stays ``pjc3``'s
~~~~~~~~~~~~~~~~~~~~~

- Function, cycle for cycle at every port: release 1.1's at ``ENGINES`` = 3,
  with the same latency from ADC to equalizer and from error to prediction,
  the same register map, responses and reset behaviour. The bench, its
  cases, the model and the freeze change are the ones that signed off
  releases 1.0 to 1.2, unchanged.
- The outline (308 rows of 3,120 sites, a die of 170.640 x 85.320 um), the
  pins (names, edges, layers, positions and order), the supply grid on M8
  and M9 and its pins, and the ports of the 16 scan chains.
- The mean ``clk`` arrival at the port registers, within 10 ps of
  ``pjc3``'s at SS and at FF, since the chip balances its clock to it. The
  port budgets count from the mean arrival at all ``clk`` registers, which
  is held to the same 10 ps. In ``pjc3``'s release run R12 the clock-tree
  record (extracted wires, one corner a session) gives 244.5 ps at SS and
  141.5 ps at FF for the 298 port registers, and 246.3 ps and 142.9 ps for
  all 6,972 registers.
- Fabric clock (400 MHz), scan shift (100 MHz), uncertainty (20 ps setup,
  8 ps hold), 5% OCV, corners, the SLVT cap (25%), layers and the IR rule.

Macros and cells may move inside the outline.

Sources
~~~~~~~

The grade's sources are derived in its build folder as ``pjc3``'s are
(release 1.1's with ``ENGINES`` = 3), with the level's name on the top
module and the benches' instance, and with the core period of 0.640 ns in
the copy's design description, which the bench and the sign-off runs take
as the clock of their runs. No RTL file is copied or edited. A path that
constraints, synthesis, macro placement, the clock tree, the Vt choice and
placement cannot close would be retimed by a patch of its own applied after
the freeze change, with the path report as its reason and every port's
cycle behaviour unchanged.

Constraints at 640 ps
~~~~~~~~~~~~~~~~~~~~~

The constraints take the core period from the level (``pjc`` and ``pjc3``
678 ps, ``pjc3_56g`` 640 ps), and every figure that is one core period
follows it. Those of ``pjc`` and ``pjc3`` are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pjc3``
     - ``pjc3_56g``
   * - ``clk`` period (func and capture)
     - 678 ps
     - 640 ps
   * - ADC inputs: outside delay / left inside after 20 ps uncertainty
     - 271 / 387 ps
     - 271 / 349 ps
   * - equalizer outputs: outside / inside
     - 305 / 353 ps
     - 305 / 315 ps
   * - CDR input and output: outside / inside, each side
     - 441 / 217 ps
     - 441 / 179 ps
   * - core scan inputs and outputs, ``scan_en``, ``scan_mode`` (func and
       capture): half of ``clk``
     - 339 ps
     - 320 ps
   * - wire bound of the crossings, each way (every mode)
     - 678 ps
     - 640 ps
   * - wire bound of ``rst_n`` and ``hresetn`` to their synchronizers (func)
     - 678 ps
     - 640 ps
   * - ``rst_n`` through the bypass (capture): half of ``clk``
     - 339 ps
     - 320 ps
   * - AHB ports and ``scan_in[15]``, ``scan_out[15]``, ``hresetn`` in
       capture: half of ``hclk``
     - 1,250 ps
     - 1,250 ps
   * - every port in shift: half of the 10 ns shift clock
     - 5,000 ps
     - 5,000 ps

The core ports keep the requirements' delays in picoseconds, because the
neighbours' launch, logic and top-level wires do not get faster with the
core clock. Every core port bit therefore keeps its own register at its
pin, and the CDR port, with 179 ps inside on each side, is the tightest
place of the grade.

Utilization
~~~~~~~~~~~

``pjc3``'s outline was derived at 63% of its core from ``pjc3``'s first
netlist. The grade's netlist is larger (faster cells and more buffering at
640 ps), and the drop-in keeps the outline, so the grade starts above 63%:
this is a stated departure from the starting utilization, taken because
the outline may not grow. The floorplan reports the utilization that the
grade's netlist gives in the fixed outline, and the global routes must
show the outline free of overflow.

Power at 640 ps
~~~~~~~~~~~~~~~

The SRAM figures for power and IR scale with the clock: 1.272 mW for each
64x28 bank and 1.695 mW for each 32x46 regfile (estimates, as for ``pjc``).
The requirements' ratios (idle at most 15% and one engine of three at most
75% of full load) are measured on the grade's routed netlist with the
bench's clock at 640 ps.

Power revision ``pjc3_lp`` (release 1.4)
----------------------------------------

In the field a retimer runs sixteen lanes, each with its tones enabled, live
traffic and the adaptation frozen once it has converged. ``pjc3`` saves
nothing in that state: full load with FREEZE set measures 100.2% of full
load (R12, R13). ``pjc3_lp`` is ``pjc3`` built again with its standard-cell
power recovered at full load and at frozen full load, as a drop-in for it.
It is a revision of the same macro, so its top module, netlist, LEF macro,
GDS top cell and Liberty cell keep the name ``pjc3`` and a chip's netlist
does not change. The level name ``pjc3_lp`` names its build folder, its
settings, its limits (``signoff/pjc3_lp.limits.toml``, those of ``pjc3``
with a die of at most 14,559.1 um2, ``pjc3``'s) and its sign-off
configuration. Its views keep the macro's file names in the level's own
folder, and name the revision where the format has a place for it: the
Liberty library (``pjc3_lp_SS``, ``pjc3_lp_FF``), the GDS library name, and
a comment line at the head of the LEF, netlist, SPEF and SDC files.

What stays ``pjc3``'s
~~~~~~~~~~~~~~~~~~~~~

- Function, cycle for cycle at every port: release 1.1's at ``ENGINES`` = 3,
  with the register map, responses, latency and reset behaviour. The bench,
  the model, the cases, the freeze change and the design description are
  those of release 1.3, unchanged.
- The 678 ps clock and every other limit of ``pjc3``, SIGNOFF PASS included.
- The outline (die 170.640 x 85.320 um, 308 rows of 3,120 sites), the pins
  with their order, the supply grid on M8 and M9, and the 16 scan ports.
- The mean ``clk`` arrival at the port registers, within 10 ps of
  ``pjc3``'s at SS and at FF.

What changes
~~~~~~~~~~~~

- The power patch (below), applied after the freeze change to the copy of
  the sources that make derives for the level. It adds 46 flip-flops to
  each engine: ``slot_freeze`` runs on to R+6, and the loop products read
  copies of ``s1`` and ``s`` at R+4.
- The layout, from the revision's own synthesis: cells, macros and wires
  inside the outline, the clock tree, the threshold voltages and sizes.
- The scan chains, stitched again by location with the added flip-flops,
  so their lengths and parities differ from ``pjc3``'s. The revision
  publishes its own chain table in the integration notes, and a chip
  regenerates its test patterns from the revision's netlist.
- The timing, parasitic and power views.

Targets
~~~~~~~

Every load is measured by the project's power check at TT from bench
activity on the routed netlist, and compared with ``pjc3``'s loads measured
the same way in the same run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Window
   * - Full load
     - at most 90% of ``pjc3``'s full load
     - the workload case (2,055.7 ns)
   * - Full load with FREEZE set
     - at most 85% of ``pjc3``'s full load, and below ``pjc3``'s frozen
       load
     - the frozen case (2,055.7 ns)
   * - Idle
     - at most 15% of the revision's own full load
     - the idle case (696.3 ns)
   * - One engine of three
     - at most 75% of the revision's own full load
     - the partial case (2,055.7 ns)
   * - Sign-off's ``power_mw``
     - at most 45.278 mW, a goal in ``signoff/pjc3_lp.toml``
     - sign-off's whole workload run (13,593 ns)

The sign-off goal is ``pjc3``'s figure less 5% of ``pjc3``'s standard-cell
part, both from ``pjc3``'s sign-off report in R13: the standard-cell part
is ``power_mw`` less ``macro_power_mw``, 45.757 - 36.194 = 9.563 mW, so the
goal is 45.7566 - 0.4782 = 45.2789 mW, rounded down to 45.278 mW. Sign-off's ``macro_power_mw`` holds the
macros' Liberty power (15.794 mW) and the specification's figure for each
SRAM (20.4 mW) together, so 45.757 - 20.4 = 25.4 mW is the whole table with
the macros' Liberty power, not the standard-cell part. The own check's
figures are larger than sign-off's because they average one case window at
full activity, while sign-off averages its whole run (reset, bank load with
RUN low, traffic, drain), in which the gated clocks stand still for most of
the time. A frozen saving shows in neither sign-off figure, since sign-off
runs the workload case alone. Glitches are counted by neither.

Breakdown and measures
~~~~~~~~~~~~~~~~~~~~~~

``pjc3``'s power was broken down on R13's routed layout before any measure
was chosen (see the breakdown record in runs/). At full load the clock
network takes 19.0 of 51.1 mW: 4.3 mW in the tree buffers, 4.5 mW in the
clock gates (most of them sized up to x5 by the tree builder) and 10.3 mW
in the flip-flops' clock pins. The flip-flops' data take 10.1 mW, the
combinational cells 21.6 mW, the hold buffers 0.3 mW and leakage 0.08 mW.
The ten nets with the most switching power are all clock nets, so no data
wire is worth a measure of its own. In a frozen slot 3.4 mW of standard-cell
power is spent in registers that only carry coefficients back unchanged,
and their cones.

Each measure's expected saving was written before it was run:

.. list-table::
   :header-rows: 1

   * - Measure
     - Expected saving, full load
     - Expected saving, frozen full load
   * - Held slots (power patch)
     - none
     - 3.4 mW in the held registers and cones, plus the clock gates that
       stop behind them
   * - Loop product operands held (power patch, after the review's R2)
     - 0.4 mW more, for the 132 flip-flops of the operand copies
     - 5 to 7 mW of the 8 mW that the multipliers spend in frozen slots
   * - Clock edge at the registers aimed at 60 ps, from the libraries'
       37.5 ps, so that leaves and clock gates drive more flip-flops with
       smaller cells (run L2, dropped)
     - 1.0 to 1.5 mW of the 8.8 mW in tree buffers and gates
     - the same
   * - Power recovery after the repair on global routes: every path's slack
       beyond a 5 ps margin given to smaller cells and higher thresholds,
       flip-flops included (run L2, dropped)
     - 1.5 to 2.5 mW of the combinational 21.6 mW and the 5.1 mW of x2 to
       x4 flip-flops
     - the same
   * - SLVT back to LVT after the routed repair, with no cap on the passes
     - 0.3 to 0.5 mW of the 5.5 mW in SLVT cells
     - the same
   * - LVT logic on to RVT after the SLVT recovery, down to the same setup
       margin and 5 ps of hold; the kit's RVT twins draw about a quarter less
       internal power
     - 0.5 to 1.0 mW of the 8.5 mW of combinational internal power
     - the same
   * - Hold repair with fewer cells
     - at most 0.1 mW of the 0.3 mW in hold buffers, so the hold margins
       stay as they are
     - the same
   * - Power pricing at placement (the router's own setting)
     - 0.3 to 0.8 mW in clock wire and sizes
     - the same

Held slots
~~~~~~~~~~

A frozen slot forces the error operands of the two loop products to zero,
so its write-back returns a, g and their fractions exactly as they were
read. The power
patch stops the registers that only carry them back:

- ``slot_freeze`` travels with the slot from R to R+6, so that contexts still
  in flight at a frame boundary keep the FREEZE value of their own frame.
- A slot is held when it is frozen and carries no tone write
  (``slot_hold = slot_freeze & ~slot_write``). A slot that carries a tone
  write is never held: it computes with the written field and writes the
  whole word back, as in ``pjc3``.
- In a held slot the a pipeline after R+1 (``a[2]`` to ``a[4]``, which only
  feeds the a loop product) and the fraction pipelines of a and g after R+1
  (``a_frac[2]`` to ``a_frac[4]`` and ``g_frac[2]`` to ``g_frac[4]``, which
  only feed the loop products' addends), the loop products' operands at R+4 (the error
  operands ``error_a`` and ``error_g`` and the copies ``s1_loop`` and
  ``s_loop``), the loop products' registers at R+5
  (``a_sum``, ``a_carry``, ``g_sum``, ``g_carry``) and the coefficient write
  data and mask at R+6 take no new value, and the coefficient write enable
  at R+7 stays low. The coefficient word, fractions included, then keeps
  its stored value, which is the value that ``pjc3`` writes back.
- The loop products read copies of ``s1`` and ``s`` at R+4, loaded from the
  same inputs as ``s1[4]`` and ``s[4]`` in slots that are not held. A zero
  error operand alone does not quiet the multipliers, because their
  multiplier operand is Booth-recoded from the state, and a negative digit
  gives an all-ones row whatever the multiplicand. ``s1[4]`` and ``s[4]``,
  which feed the state write-back and g x s, are not held.
- The dither word reaches the loop products of a held slot as zero, through
  16 AND gates on the dither register's outputs, so that its step does not
  ripple through the held carry-save trees.
- Apart from those gates the isolation uses register enables only, which
  synthesis turns into clock gates. No other gate or select is added on data
  from R+4 to R+6; the copies add one load on each R+3 to R+4 net. ``a[1]``, the fractions at
  R+1, the g pipeline, the tone output and the state write-back run as
  before.

Latency, the register map and every port's cycle behaviour are unchanged,
and the locked bench runs on the patched copy. The internal-signal checks
run on it with one more checker, bound into each engine, which keeps its own
copy of each slot's tone, FREEZE and tone write from R to R+6 and checks the
coefficient write enable at R+7, that a held slot leaves the a pipeline, the
loop products' operands, the loop products and the write data as they are,
and that a slot with a tone write moves its a pipeline and writes the whole
word. Eight mutants of the new terms, each a patch, are run against it
(``make pjc3_lp-internal``). The assertion on held write data cannot see a
gate left open, since a held slot would reload the value that it holds.

Layout of the revision
~~~~~~~~~~~~~~~~~~~~~~

The revision is laid out by the same stages as ``pjc3`` from its own
synthesis, with ``pjc3``'s outline and pins held, as the grade's are. Its
settings differ from ``pjc3``'s in two places:

- The threshold-voltage recovery after the routed repair turns SLVT cells
  back to LVT down to 5 ps of setup slack, with no cap on its passes, so no
  candidate is left untried, and then takes LVT logic on to RVT in the same
  way, keeping hold at 5 ps or its standing figure if that is lower.
  Flip-flops, clock gates and the clock network keep their thresholds.
- One ``BUFx16f`` stands ahead of the root of the ``clk`` tree. The
  revision's netlist gives a tree about 15 ps earlier at SS than
  ``pjc3``'s, and the stage brings the port registers' mean arrival back
  within the 10 ps that a chip's clock balance allows.

Two measures were tried and dropped (see the run record): a 60 ps clock
edge at the registers, which saved 0.2 mW and put the port registers' clock
36 ps later, and the router's power recovery after the repair on global
routes, which changed no cell. Power pricing at placement changed the
placed power by 0.4% and was not taken further.

Spare-cell base ``pjc3_spare`` (release 1.5)
--------------------------------------------

A change found after tape-out is cheap only if it can be made in the metal
masks alone, on base wafers held before the first metal. ``pjc3_spare`` is
the tape-out base of the macro: the power revision's function, sources and
floorplan, laid out with spare cells and with setup room left where changes
land. It keeps the macro name ``pjc3`` in every view, as ``pjc3_lp`` does,
and is a drop-in for ``pjc3``: the same outline (die 170.640 x 85.320 um,
core 168.48 x 83.16 um), pins and pin order, M8 and M9 grid and 16 scan
ports, with the mean ``clk`` arrival at the port registers within 10 ps of
``pjc3``'s at SS and FF. Its limits are ``pjc3``'s with a die of at most
14,559.1 um2. The spare plan below is fixed before any change is designed.
It follows the floorplan and the synthesized netlist's gate usage, never a
known change.

Spare clusters
~~~~~~~~~~~~~~

Every spare belongs to a cluster. A grid cluster holds a complete set of
two-input cells, inverting and not, with the 21 and 22 AOI and OAI cells
from which the netlist's many AO21 and OA21 functions are built, plus a
clock-gated scan flip-flop and the cluster's tie cells:

.. list-table::
   :header-rows: 1

   * - Cell (LVT)
     - Use in the synthesized netlist
     - Area (um2)
   * - ``INVx2``, ``BUFx2``
     - 7,800 inverters, 390 buffers
     - 0.058, 0.073
   * - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - 625, 2,752, 2,557, 2,303
     - 0.087 each
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 609, 514, 43, 74
     - 0.117, 0.117, 0.146, 0.146
   * - ``XOR2x2``, ``XNOR2x2``
     - 1,265, 675
     - 0.160 each
   * - ``SDFHx1`` on ``clk`` with its own ``ICGx1``
     - 7,552 flip-flops, 472 clock gates
     - 0.365, 0.262
   * - ``TIELOx1``, ``TIEHIx1``
     - tie-offs
     - 0.044 each

A grid cluster is 16 cells and 2.04 um2, 7.6 um of one row. Full adders,
majority and three-input AO/OA cells are not spared: a change builds them
from two-input gates.

Grid. The core is cut into 12 columns of 14.04 um and 6 rows of 13.86 um,
and a grid cluster stands at the centre of each of the 72 tiles, so every
point of the core lies within 9.9 um of a cluster centre. A centre that
falls on a macro or its halo moves to the nearest free place beside the
macro. Where that leaves standard-cell area more than 9 um from every
cluster, a cluster is added there. Once placed, a cluster spans about
8 um of two rows, and the placement stage stops if any point of the
standard-cell area lies more than 10 um from the nearest cell of a grid
cluster.

Port clusters. A change to a port bank lands on many bits at once (such a
change often needs a gate on every bit of one bank), so each bank gets
gates per port bit, in
groups of up to eight bits at the centre of those bits' pin registers. Each
group has a ``TIELOx1`` of its own:

.. list-table::
   :header-rows: 1

   * - Bank
     - Port bits
     - Spares per bit
     - Cells
   * - CDR (``cdr_pd_error``, ``cdr_pred_phase``)
     - 26
     - ``AND2x2`` and ``OR2x2``
     - 52, in 4 groups
   * - ADC (``adc_valid``, ``adc_data``)
     - 127
     - ``AND2x2``
     - 127, in 16 groups
   * - equalizer (``eq_valid``, ``eq_data``)
     - 145
     - ``AND2x2``
     - 145, in 19 groups

The register block gets two clusters beside its registers. Each is a grid
cluster whose flip-flop and clock gate are on ``hclk``, with three more
``hclk`` scan flip-flops, each behind its own ``ICGx1``, and eight
``AND2x2`` and eight ``OR2x2``: 38 cells, 5.3 um2.

Share and utilization. The plan gives 1,591 spare cells and 187.7 um2:

.. list-table::
   :header-rows: 1

   * - Clusters
     - Cells
     - Area (um2)
   * - 72 grid clusters
     - 1,152
     - 147.0
   * - port clusters (CDR, ADC, equalizer), with 39 tie cells
     - 363
     - 30.0
   * - 2 register-block clusters
     - 76
     - 10.6
   * - total
     - 1,591
     - 187.7

Against ``pjc3_lp``'s 50,234 cells and 7,693 um2 of cells in a
14,010.8 um2 core, that is 3.1% of the cells and 1.3 points of
utilization (65.3% to about 66.6% at the final stage). 80 of the spares
are flip-flops, 72 on ``clk`` and 8 on ``hclk``.

Thresholds and tie-offs. Every spare is LVT, the threshold of the
design's flip-flops and clock gates and of the logic left after the power
revision's recovery, so a spare gate on a reserved path has the delay that
the reserve was sized for. Spares count in the SLVT share (none is SLVT).
Each input of a cluster's gates, and each spare flip-flop's data input, is
tied to the cluster's ``TIELOx1``. Outputs are left
open. The ``TIEHIx1`` stands by for a change that needs a constant one.

Spare flip-flops. Each spare flip-flop has its own ``ICGx1``, clocked from
the macro's clock port (``clk`` or ``hclk``), with its functional enable on
the reset of that clock's domain (the core reset for ``clk``, the fabric
reset for ``hclk``, as the reset selections drive them) and its test enable
on ``scan_en``. In reset the gate opens and the flip-flop takes its tied-low
data, so it holds 0 from the first reset on. In shift the gate opens and the
flip-flop shifts in its chain, and in capture without reset and in function
it holds. The plan tied the functional enable off, but then the timer sees
no clock at the spare, and the scan input of the register after it in the
chain is timed in no mode (the first base run failed sign-off's check of
constrained ends on 56 of them).
The gate's clock pin and the branch that reaches it switch every cycle, and
that power is counted. A change that uses a spare flip-flop gives its gate
a functional enable, so that reset and capture reach it.

Order in the flow
~~~~~~~~~~~~~~~~~

1. After the first global placement, before the scan stitch and the clock
   tree, the clusters are placed at their points, legalized and fixed in
   place, and wired to their tie cells, clock ports and ``scan_en``. Spare
   gates are set dont_touch at once.
2. The stitch takes the spare flip-flops into the chains by location, as
   any other scan flip-flop.
3. The tree is built with the spare flip-flops and their gates free, since
   a dont_touch flip-flop stops the tree builder. The stage that moves
   clock gates to the centre of their loads leaves the spare gates where
   they are. No chain ends on a spare flip-flop, which is never reset.
4. Once the tree stands, any spare that the tree builder resized goes back
   to the plan's cell, and every spare is set dont_touch. Spares are excluded
   by name (``spare_*``) from repair, sizing and both threshold-recovery
   passes, as well as from the clock-gate relocation.
5. After the final stage, a generated spare table lists every spare with
   its cluster, location, cell, threshold and clock. The table is committed
   with its generator, and the final database of every build is checked
   against it for master, threshold and place.

ECO reserve
~~~~~~~~~~~

The power revision's threshold recovery gives every path's setup slack
beyond 5 ps to higher thresholds, so in ``pjc3_lp`` most path classes end
near +6 ps (engine, summer, interpolator, and the paths from the
configuration registers into the core). A metal-only change cannot resize
the path's own cells, and a gate after a pin register breaks the rule that
every core port bit comes from its own register at its pin.

The base therefore keeps a setup reserve on the paths that end at:

- the output port registers, which drive an output port through buffers
  alone (CDR, equalizer and AHB banks),
- the configuration registers (``u_cdc.cfg_*``),
- every register of the register block (``u_regs``).

The registers behind input ports are left out. On the CDR inputs the hold
buffers that FF needs at a minimum input delay of 0 leave 6 to 23 ps of
setup at SS in ``pjc3_lp``, and no reserve fits beside them. A change to an
input bit goes on the stage after its pin register (``error_pin`` to
``error_transport`` has over 300 ps in ``pjc3_lp``, and the ADC pin
registers' next stage over 100 ps).

The reserve is one spare two-input gate and its detour at SS: an LVT
``AND2x2`` takes 29 to 43 ps at the slews and loads of these paths, and the
detour to the nearest grid cluster is up to 28 um of routed wire, so the
reserve is 45 ps. The layout sets the clock's setup uncertainty plus the
reserve (20 + 45 ps, which replaces the clock's own 20 ps there) at those
registers' clock pins for every repair and both recovery passes, so the
recovery stops short there. With a reserve the recovery's floor is its 5 ps
margin, and the stage stops if any reserved path is short of its reserve
before the recovery starts. Sign-off times the real constraints, so the
reserve shows as slack. A gate placed elsewhere in the core finds the
core's own margin, about 6 ps. A trial insertion on the routed base puts a
spare ``AND2x2`` with its other input high, at the nearest grid or port
cluster, ahead of the worst register of each bank (CDR outputs, the stage
after the CDR inputs, ADC inputs, equalizer outputs, configuration,
register block) and reports the slack that is left.

A new CTRL bit, worked as a case: CTRL's request address carries all ten
configuration bits, while ``request_data[27:24]`` are free in a
configuration transfer and can carry up to four more. A bit that the core
must see takes an ``hclk`` spare flip-flop in a register-block cluster, a
``clk`` spare flip-flop beside ``u_cdc``, about eight gates for its write,
reset, transfer and read-back into ``hrdata``, and one inversion, since the
flip-flop has only an inverted output. Its clock gate's enable carries the
write, and the reset is folded into the data input.

Power
~~~~~

Expected cost at full load against ``pjc3_lp`` (TT, own check):

.. list-table::
   :header-rows: 1

   * - Item
     - Expected (mW)
   * - 80 spare clock gates' clock pins (about 2.2 uW each from the
       Liberty data) and the branches that reach them
     - 0.3
   * - leakage of 1,591 LVT spares at TT
     - under 0.05
   * - reserve: the reserved paths have over 100 ps in ``pjc3_lp``, so the
       recovery keeps nothing back for them
     - none
   * - total
     - 0.35 (0.7% of ``pjc3_lp``'s full load of 49.6 mW and 0.9% of its
       frozen full load of 37.9 mW)

The frozen target leaves about 0.03 mW for the spread of a new layout,
which alone moved full load by 0.1 mW between two of ``pjc3_lp``'s runs.

The targets are ``pjc3``'s limits with SIGNOFF PASS, the drop-in as for
``pjc3_lp``, full load and frozen full load each at most 1% above
``pjc3_lp``'s from the same run, and idle at most 15% and one engine of
three at most 75% of the base's own full load. Sign-off's power figure is
recorded beside ``pjc3_lp``'s. Release 1.4's sign-off power goal is
``pjc3_lp``'s and is not carried.

Prediction off ``pjc3_predoff`` (release 1.5)
---------------------------------------------

PRED_OFF lets the lane's firmware take the predicted phase out of the CDR
loop while the CDR relocks or is calibrated, without stopping the tones or
the interpolator. While the core's configuration holds PRED_OFF,
``cdr_pred_phase`` is zero. The tones, their adaptation, the summer's sum P,
the phase ramp, the interpolator and every other port run exactly as they
would without it, so the sample path keeps its cancellation and the pin
shows the running prediction again as soon as PRED_OFF is cleared.

``pjc3_predoff`` is ``pjc3_spare`` with this change made in metal only, on
the base's spare cells. Its module, netlist and view names are ``pjc3``, as
for the base. Its sources are the base's with the PRED_OFF patch applied
after the freeze and power patches.

Configuration
~~~~~~~~~~~~~

PRED_OFF is CTRL bit 2 (read-write, reset 0) and follows the rest of the
configuration, as FREEZE does. A CTRL write sends it to the core with RUN,
FREEZE, KA, KG and the tone enables, and the core takes it at the next frame
boundary. After a core reset the fabric sends it again with the
configuration when the reset flag falls. It adds no port and no
clock-domain crossing.

The configuration request carries PRED_OFF in data bit ``TONES`` (bit 24 on
``pjc3``), just above the tone enables. The request data are as wide as a
bank row (28 bits at 24 tones), so the bit has a flip-flop in the fabric's
request register and in the core's copy already, and only its input select
changes. The request data width is the larger of ``TONES`` + 1 and the bank
row, so the same RTL at 32 tones would add one bit there.

Timing at the pin
~~~~~~~~~~~~~~~~~

Let B be the frame boundary at which the core applies a configuration (a
functional edge whose index is a multiple of 8). The CDR pin registers take
zero in place of P(t) at edge t + 1 whenever the configuration held after
edge t has PRED_OFF set. So

- with PRED_OFF set in the configuration applied at B, ``cdr_pred_phase``
  shows P(B - 1) after edge B and zero after edge B + 1, and stays zero
  while the core holds PRED_OFF,
- with PRED_OFF cleared in the configuration applied at B,
  ``cdr_pred_phase`` shows zero after edge B and P(B) after edge B + 1, and
  P(t) after edge t + 1 from then on.

P(t), the ramp from P(t - 1) to P(t) and the phase indices do not see
PRED_OFF. A word captured at edge T therefore uses P(T - 5) and P(T - 4)
whatever PRED_OFF holds, and while PRED_OFF is set those are no longer the
values that the pin shows. The latency from a tone output to the pin is
unchanged when PRED_OFF is clear.

Resets
~~~~~~

A core reset alone clears the core's PRED_OFF with the rest of its
configuration, and ``cdr_pred_phase`` is zero from the fourth edge after
``rst_n`` falls, as for any core reset. No tone is enabled until the
configuration that the fabric sends again is applied, and that
configuration enables the tones and sets PRED_OFF at the same boundary. The
pin therefore stays zero from that fourth edge on while CTRL holds
PRED_OFF.

A fabric reset alone sends no configuration, so the core keeps the last
PRED_OFF that it took while CTRL reads bit 2 as 0, as it keeps RUN and
FREEZE. ``cdr_pred_phase`` stays zero until CTRL is written. The firmware
sequence of the interface description restores bit 2 with the rest of CTRL.

A CTRL write that ends with ERROR leaves CTRL unchanged. A CTRL write
refused while the fabric sees the core's reset flag leaves the PRED_OFF
that the fabric sends again after the reset. A write that the core applied
in the last edges before its reset can also end with ERROR, since the reset
flag reaches the fabric with the acknowledge, and the reset then clears
what it applied (FREEZE has the same race). The bench's access after a core
reset is accepted in the second cycle in which the fabric sees the reset
flag low.

Implementation
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Unit
     - Clock
     - Reset
     - Function
   * - ``ctrl_pred_off``
     - ``pjc_regs``
     - ``hclk``
     - 0
     - CTRL bit 2, loaded when the core has taken a configuration, with
       ``ctrl_freeze``
   * - ``request_data[24]``
     - ``pjc_regs``
     - ``hclk``
     - none (qualified by the request)
     - PRED_OFF of a configuration request (``ctrl_pred_off`` when the
       configuration is sent again, ``hwdata[2]`` for a CTRL write,
       ``hwdata[24]`` for a bank write as before)
   * - ``copy_data[24]``
     - ``pjc_cdc``
     - ``clk``
     - none (qualified by the request)
     - the core's copy of the request, unchanged
   * - ``cfg_pred_off``
     - ``pjc_cdc``
     - ``clk``
     - 0
     - the core's PRED_OFF, taken at the frame boundary with ``cfg_freeze``
   * - ``cdr_pred_phase[11:0]``
     - ``pjc_summer``
     - summer's gated clock
     - 0
     - the CDR pin registers, which take zero while ``cfg_pred_off`` is 1

The change adds two flip-flops, ``ctrl_pred_off`` and ``cfg_pred_off``, and
about 19 two-input gates, counted from the RTL (the metal stage maps them
onto 23 spare gates, since the read-back's decode is spread over three nets
of the base):

.. list-table::
   :header-rows: 1

   * - Place
     - Gates
   * - D input of each ``cdr_pred_phase`` bit, forced to zero by
       ``cfg_pred_off``
     - 12
   * - input select of ``request_data[24]``
     - 3
   * - CTRL read data bit 2
     - 2
   * - D inputs of ``ctrl_pred_off`` and ``cfg_pred_off``, masked by their
       local resets
     - 2

The gates on the CDR bits stand ahead of the pin registers, one on each of
the 12 paths from the summer's saturation into them, so every core port bit
still comes from its own register at its pin and the CDR output keeps its
217 ps inside the macro. A gate after the pin registers would break that
rule. These 12 paths take the setup reserve for one spare gate and its wire
that the base keeps on the paths into its port registers. The new
``cfg_pred_off`` net reaches the summer from the crossing, as
``cfg_tone_enable`` does.

Each new flip-flop loads through an enable and nothing else: its local
reset or its load condition, the same terms that load ``ctrl_freeze`` and
``cfg_freeze``. Its D input is the carried bit masked by the local reset.
Each spare flip-flop of the base sits behind a clock gate of its own whose
functional enable is tied off, so the change connects that enable to the
load condition, and reset and capture then reach the flip-flop. The gate's
test enable stays on ``scan_en``, so the flip-flop keeps its place in its
chain.

The level's bench runs the locked bench's items with one run extended: its
register run is followed by the PRED_OFF test, so the bench keeps twelve
runs. The test plays two cases with the set and the clear at frame
boundaries under live traffic, PRED_OFF with FREEZE, each reset alone with
PRED_OFF set, a CTRL write refused during a core reset and one refused for
its size, and an access in the first cycle after each reset. The cases and
the run are described with the model's cases.

Metal-only implementation
~~~~~~~~~~~~~~~~~~~~~~~~~

The patched RTL is synthesized as the reference netlist, and its
difference from the base is written as a patch of spare cells
(``flow/predoff_metal.tcl``): each line takes the nearest free spare of its
kind to the register that it serves and names its signals by pins of the
base's routed netlist. The metal stage applies it to the base's final
database, removes the wires of the change's nets (those it makes, those
whose pins it moves, and the tie and reset nets that give up a spare's
pin), and routes them in a copy of the layout in which every other net is
special wiring that the router cannot move. The stage stops if a changed
net is a clock net, which would need a pass of its own ahead of the data
nets. The new wiring is spliced into the patched layout, whose fill and
cells are the base's. No repair runs: sign-off judges the result, with
cells added, removed, moved and resized at 0 and nets rerouted at most the
change's own as goals.

A spare flip-flop's clock gate hangs on its domain's reset, and in capture
the reset comes from its port at half the period. A used spare's gate
leaves its reset branch, which is routed again, so the core's PRED_OFF
takes a spare (``spare_g05_flop_0``, 30 um from ``cfg_freeze``), chosen on
release 1.5's base, where its branch kept 40 ps in capture and the nearest
spare's 7 ps.

Compact derivative ``pjc3_compact`` (release 1.6)
-------------------------------------------------

The retimer's next revision carries sixteen lanes, and its lane tiles are
set by the macro's area. ``pjc3_compact`` is the next tape-out base: the
function of ``pjc3_lp`` with the spare cells and ECO reserve of
``pjc3_spare``, in an outline of at most 90% of ``pjc3``'s die. It is a
new macro and not a drop-in. Its name is ``pjc3_compact`` in every view
(top module, netlist, LEF macro, GDS top cell, Liberty cell), and a chip
that takes it redraws the lane tile. It keeps ``pjc3``'s pin names, the
edge of each pin and the order of the pins along each edge, the routing
layers, the M8 and M9 grid pitch and the 16 scan ports. Its limits are
``pjc3``'s with a die of at most 13,103.2 um2.

The sources are ``pjc3_lp``'s derived sources with the top module renamed
and no further patch. The function is cycle for cycle that of ``pjc3_lp``
at every port, and every unit, memory and register stays. The area comes
from the layout alone. Synthesis of the renamed sources gives
``pjc3_lp``'s netlist with the top module's name changed and nothing else
(46,681 cells, 7,552 registers).

Outline
~~~~~~~

The die stays 2:1 with its long side east-west and ``pjc3``'s 1.08 um
margin. On the row grid (0.27 um) and site grid (0.054 um) with an even
row count, the largest outline under the limit is 290 rows of 2,940 sites.
The next even count does not fit.

.. list-table::
   :header-rows: 1

   * - Rows
     - Core (um)
     - Die (um)
     - Die area (um2)
     - Of ``pjc3``'s die
   * - 290 (chosen)
     - 158.760 x 78.300
     - 160.920 x 80.460
     - 12,947.6
     - 88.9%
   * - 292
     - 159.840 x 78.840
     - 162.000 x 81.000
     - 13,122.0
     - 90.1%, over the limit

The level's settings hold the outline at 290 rows of 2,940 sites. A
utilization figure would be rounded by the floorplan to another row count,
so none is used. With the netlist's scan-replaced cells, macros and taps
(8,823 um2 at the floorplan) the core is 70.6% full at the floorplan and
is expected at about 76% at the final stage. The requirements' starting
utilization of 63% belongs to the first design's outline. This
derivative departs from it on purpose, and the floorplan check takes a
bound per level: at most 73% at the floorplan, 76% after placement and 79%
at the final stage for ``pjc3_compact``, with every band's row density at
most 85%. The first and last bounds were 72% and 78% until the tone loops'
dither logic (release 1.9) took the layout to 72.1% and 78.0%; in release
run R22 the strip band reached 87.0% at the final stage, over its bound.

Macros and pins
~~~~~~~~~~~~~~~

Macros follow ``pjc3``'s rules in the smaller core. Each engine's two
regfiles stand against the north edge at the sides of its column of the
north band, and the nine interpolator banks run from the west to the east
edge in two rows at the top of the south band:

.. list-table::
   :header-rows: 1

   * - Macros
     - Lower left corner (um)
   * - state regfiles of engines 0, 1, 2 (MY)
     - (1.080, 62.544), (54.000, 62.544), (106.920, 62.544)
   * - coefficient regfiles of engines 0, 1, 2 (R0)
     - (47.920, 62.544), (100.840, 62.544), (153.760, 62.544)
   * - banks of pairs 0, 2, 4, 6, 8 (upper row)
     - x = 1.080, 37.098, 73.116, 109.134, 145.206 at y = 34.224
   * - banks of pairs 1, 3, 5, 7 (lower row)
     - x = 19.062, 55.080, 91.152, 127.170 at y = 22.224

Banks of pairs 0 to 3 are mirrored (MY) and 4 to 8 are not, so their pins
face the middle of the die. The bank pitch is 18.016 um. Between bank
halos the row pieces are over 14 um, so every row piece gets its taps.

Pins are placed from ``pjc3``'s pin table by a generated table of the
level's own (``flow/pins_pjc3_compact.txt``, written by
``scripts/compact_pins.py``), since the pin placer does not keep order:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Placement from ``pjc3``'s
   * - west (ADC)
     - 127
     - M4
     - 0.480 um lower, with the south strip's shrink; spacing kept
   * - east (equalizer)
     - 145
     - M4
     - 0.480 um lower; spacing kept
   * - south (clocks, resets, AHB, scan)
     - 124
     - M5
     - within 8 um of the middle, moved with the middle (4.848 um) and
       spacing kept; beyond, drawn towards the middle by 0.9365
   * - north (CDR)
     - 26
     - M5
     - moved with the middle; spacing kept

Every pin stays on its layer's track grid, ``clk`` lands at the middle of
the south edge, and the order of the names along each edge equals
``pjc3``'s. The ADC and equalizer pins span 15.8 and 15.0 um of the 24.2 um
between the south strip and the upper bank row.

Row density by band
~~~~~~~~~~~~~~~~~~~

The macros and their halos take 2,288 um2 of the 12,431 um2 core, so the
rows hold 10,142.5 um2. The floorplan is planned in row density, the
standard cells' area (taps included, fill left out) over the rows of each
band, because the utilization figure counts the macros' rows as free. The
first run (C0) placed, globally routed and then finished ``pjc3_lp``'s
netlist in this outline without spares:

.. list-table::
   :header-rows: 1

   * - Band
     - Rows (um2)
     - Cells at placement (um2)
     - Density
     - Cells at the final stage (um2)
     - Density
   * - south strip (1.08 to 8.91 um)
     - 1,243.1
     - 976.9
     - 78.6%
     - 1,004.5
     - 80.8%
   * - south (8.91 to 40.23 um)
     - 3,678.4
     - 2,756.0
     - 74.9%
     - 2,853.5
     - 77.6%
   * - north (40.23 to 79.38 um)
     - 5,221.0
     - 3,824.8
     - 73.3%
     - 3,944.4
     - 75.5%
   * - total
     - 10,142.5
     - 7,557.7
     - 74.5%
     - 7,802.5
     - 76.9%

The engines alone would fill 85% of the north band's rows, but a
uniform placement density spreads their logic below the centre line, so
the north band ends as the least full. The south strip, under the AHB and
scan pins and the reset and register-block logic, is the fullest. The
spares and region cells add about 198 um2 (as in ``pjc3_spare``, with
10 um2 of region cells), spread over the bands by their clusters: the
strip holds the first row of grid clusters and the register-block
clusters (about 35 um2), the south band two rows of grid clusters and the
ADC and equalizer groups (about 75 um2), and the north band three rows and
the CDR groups (about 88 um2). That gives an expected 83.6%, 79.6% and
77.2% at the final stage and 78.9% in total.

The soft strips that keep hold room beside the SRAM pins take 576 um2 of
the rows, which the global placer keeps nearly empty (49 um2 of cells at
C0's placement), so the placer fills the other 9,566 um2. There C0 placed
its cells at 78.4% to 78.6% in every band, so its density of 0.78 bound.
With the spares and region cells, fixed before the timing-driven placement,
the placer's rows hold about 7,707 um2 (80.6%), and a density of 0.84
would leave the placer three points above that fill. Run C1 placed the
base so and missed setup at placement by 33.3 ps in engine 0's
carry-save adder, whose single-drive full adders then drove 3.5 fF at
129 ps of slew. At 0.78 (run C2) the same netlist with the spares placed
at +12.0 ps, with no overflow and the bands at 80.5%, 76.5% and 75.2%, so
the base keeps 0.78: the placer may then fill the hold room beside the
SRAM pins where the rest is full, which the hold repair after the tree
has room for. No region or padding is set. C0's
global route at placement showed no overflow and setup at +12.6 ps at
placement; the router names its tightest area at 96% of what detailed
routing can fill, and the band figures, which count the tracks that the
supply rails and pins also take, show grid cells at 100% in every band
with none over. C0 routed with no violation and closed at +5.4 ps setup
at SS and +9.2 ps hold at FF. Counting the hold room as rows, the north
band ends as the least full; outside it all three bands end near 81% in
C0.

Spares
~~~~~~

The spare plan is ``pjc3_spare``'s, re-derived for the core.

- Grid clusters stand at the centres of 12 x 6 tiles of 13.23 x 13.05 um,
  moved off the macros and halos, with more where a point lies over 9 um
  from every cluster. The placement stage stops if any standard-cell point
  lies over 10 um from the nearest grid cluster.
- Port clusters give gates per port bit, in groups of up to eight bits:
  the CDR inputs and outputs (``cdr_in``, ``cdr_out``), the ADC inputs and
  the equalizer outputs.
- Two register-block clusters on ``hclk`` stand beside the west and east
  halves of ``u_regs``.
- Every spare is LVT. Inputs are tied to the cluster's ``TIELOx1``, and each
  spare flip-flop has its own ``ICGx1``.
- Spares are placed after the first global placement, stitched into the
  chains, held dont_touch and kept out of every repair and recovery, and
  listed in a generated spare table against which every build is checked.

The plan keeps ``pjc3_spare``'s 1,591 spares (187.7 um2), 3.2% of the
cells, unless the reach rule adds grid clusters.

Region gates
~~~~~~~~~~~~

In ``pjc3_spare`` every spare clock gate hangs on the clock port, so its
clock pin and the branch that reaches it switch every cycle. In
``pjc3_compact`` the spare clock gates hang under region gates, which are
closed in function:

- The 72 grid clusters are grouped by their tile into 12 regions of 3 x 2
  tiles (about 40 x 26 um), a cluster added for reach by where it
  stands, and each register-block cluster is a region of its own, so there
  are 12 regions on ``clk`` and 2 on ``hclk``.
- Each region has a reset register (``SDFHx1`` on the free clock, data
  input on the reset of its clock's domain), an ``INVx2`` after it (the
  flip-flop has only an inverted output), a region gate (``ICGx1``) and a
  ``TIEHIx1``. The inverter drives the enable of the region gate and of
  every spare clock gate in the region, and the region gate's output
  clocks those spare gates. The test enable of every gate is ``scan_en``.
- In reset the register takes the reset within a cycle and opens the
  region gate and the spare gates, so the spare flip-flops clear. In shift
  ``scan_en`` opens both levels of gate. In function the register holds 0,
  so the region gate is closed and the spare gates' clock pins are quiet.
  In capture the enables follow the register, which scan loads.
- The cells are named ``spare_<region>_region_copy``, ``_invert``,
  ``_gate`` and ``_open`` (regions ``k00`` to ``k11``, ``r00`` and
  ``r01``). They stand at the middle of their region's spare gates, join
  the chains and the spare table, and are held like the spares.

Enables in capture. In ``pjc3_predoff`` the change missed capture by
6.6 ps at unused spare gates whose enables shared the taken spare's
reset branch, which is timed from ``rst_n`` at half the period. Here
every enable of a spare gate and of a region gate comes from its region's
reset register, so the reset port's budget ends at that register's data
input, which is timed as the design's own local reset registers are. The
registers farthest from the reset selection stand 115 to 130 um from it,
and their data inputs are listed with the enables. The
enables get a full cycle from a register a few micrometres away, far
above the 20 ps capture reserve that the plan asks for at SS. The level's
record lists the capture slack of every such enable, and a trial moves
one spare gate's enable off its region's net on the routed database and
reports what is left to the others. These are the base's enables; an
enable that a change moves onto one of its own nets is judged again on
the change's layout.

Opening a region in metal only. A change that takes a spare flip-flop
gives its spare gate the change's enable, and must open the region gate.
As planned for this base, it moved the region gate's enable from the
region's enable net to the output of the region's ``TIEHIx1``; the region
then runs free. The other regions stay closed, and in the opened region
the other spare gates stay closed by their enables, so only their clock
pins and the region's clock net switch again. The cost of reopening one
region is about six ``ICGx1`` clock pins (about 2.2 uW each, R15's share
per spare clock pin in ``pjc3_spare``) and the switching of some 60 to
80 um of clock wire, about 0.03 mW or 0.06% of full load. The level's
power record states it for each region from the routed layout. The first
change on this base opens its regions on enables instead, and keeps the
tie-high for a register that needs a free clock (see the section on
``pjc3_compact_predoff``).

Sign-off sees an ordinary clock gate whose enable is a register, so every
spare flip-flop has a clock in every mode (in ``pjc3_spare``'s first run a
tied-off enable left 56 ends unconstrained). The equivalence reference is
the synthesized netlist with the spare flip-flops, their gates and each
region's register, inverter and gate added as the layout wires them, from
the region table that the placement writes (``spare_regions.tsv`` in the
build folder).

ECO reserve
~~~~~~~~~~~

The 45 ps setup reserve of ``pjc3_spare`` is kept, on the same registers:
the output port registers, the configuration registers and the register
block. The reserve trial inserts a spare ``AND2x2`` ahead of the worst
register of each bank on the routed base and reports the slack that is
left.

Power and supply drop
~~~~~~~~~~~~~~~~~~~~~

Expected standard-cell power at full load against ``pjc3_lp``'s (TT, own
check):

.. list-table::
   :header-rows: 1

   * - Item
     - Expected (mW)
   * - spare gates' clock pins, closed under the region gates
     - about 0 (0.22 in ``pjc3_spare``)
   * - 14 reset registers and 14 region gates on the free clocks
     - about 0.08
   * - leakage of the spares at TT
     - under 0.05
   * - shorter wires in the smaller outline (about 6% less length)
     - about -0.2
   * - clock tree, reserve and the spread of a new layout
     - up to 0.5, as in ``pjc3_spare``
   * - the power revision's root buffer left out, as in ``pjc3_spare``
     - about -0.1
   * - total
     - up to 0.3, about 0.6% of ``pjc3_lp``'s 49.6 mW and 0.8% of its
       frozen full load of 37.9 mW

The targets are full load and frozen full load each at most 1% above
``pjc3_lp``'s from the same run, and idle at most 15% and one engine of
three at most 75% of the level's own full load. The power record itemizes
the spares' and the region cells' share and the cost of reopening one
region.

The supply grid is ``pjc3``'s, with the same strap pitches in the smaller
core. Drop scales with the current density, which rises with the area
ratio (0.889): about 1.5% a rail against the 2.5% limit, where
``pjc3_spare`` read 1.3%.

Targets
~~~~~~~

Every limit of ``pjc3`` and SIGNOFF PASS at 678 ps, with the die at most
13,103.2 um2. SLVT at most 25%. Every chain shifts against the level's own
chain table. The mean ``clk`` arrival at the port registers is recorded
beside ``pjc3``'s for the chip's balancing, and the order of the pins along
each edge is checked against ``pjc3``'s.

Prediction off on the compact base ``pjc3_compact_predoff`` (release 1.7)
-------------------------------------------------------------------------

``pjc3_compact_predoff`` is the first metal revision of ``pjc3_compact``:
PRED_OFF, as ``pjc3_predoff`` added it to ``pjc3_spare``, made in metal
only on the compact base's routed database as release 1.6 built it. Its
module, netlist and view names are ``pjc3_compact``, and it is a drop-in
for ``pjc3_compact``: outline, pins, pin order, layers, the M8 and M9 grid
and the 16 scan ports are the base's. Its sources are the base's with the
PRED_OFF patch applied after the freeze and power patches, as for
``pjc3_predoff``, under the base's top module name, and at its ports it is
``pjc3_predoff`` cycle for cycle. Configuration, timing at the pin, resets
and the register table are those of the section on ``pjc3_predoff``; the
level's bench copy carries the same PRED_OFF run. The base's synthesized
netlist is ``pjc3_spare``'s under another name, so the patch of spare
cells is release 1.5's (``flow/predoff_metal.tcl``), every pin that it
names being found in the compact base's routed netlist on the same net.

It is also the first change on a base with region gates. It opens the two
regions whose spare flip-flops it takes and leaves the other twelve
closed, and it holds its wiring to M1 to M4 with vias V1 to V3, so that
the revision changes 7 masks where ``pjc3_predoff`` changed 13.

Spares that the change takes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each line takes the nearest free spare of its kind to the register that it
serves. From the base's spare table and the metal stage's record on the
base laid out from the current sources:

.. list-table::
   :header-rows: 1

   * - Line
     - Spare
     - Distance
     - Region
   * - ``cfg_pred_off``, the core's PRED_OFF, beside the core side of the
       configuration transfer
     - ``spare_g30_flop_0`` and its gate ``spare_g30_gate_0``
     - 6.3 um from ``cfg_freeze``
     - ``k06`` (``clk``)
   * - ``ctrl_pred_off``, CTRL bit 2, in a register-block cluster
     - ``spare_r00_flop_3`` and its gate ``spare_r00_gate_3``
     - 4.1 um from ``ctrl_freeze``
     - ``r00`` (``hclk``)
   * - 12 ``AND2x2`` ahead of the ``cdr_pred_phase`` pin registers
     - the ``cdr_out00`` and ``cdr_out01`` port clusters, and for bits 1, 9
       and 10 the grid clusters ``g42``, ``g29`` and ``g30``, which stand
       nearer; ``spare_cdr_out01_AND2x2_4`` is skipped, since the base's
       wiring leaves its input A no access point
     - 2.2 to 12.2 um
     - none
   * - data gates of the two registers, the request data select and the
       read-back (11 two-input gates), and the ``NAND2x1`` of the
       ``k06`` region gate's enable
     - the nearest grid or register-block clusters
     - a few um
     - none

The core's register stands beside ``cfg_freeze`` and ``copy_data[24]``, so
its data gate and its load stay local in the south band, and only its
output crosses the die to the twelve gates of the CDR output bank, which
stand north of the centre line. ``pjc3_predoff`` goes 30 um from
``cfg_freeze`` for a spare whose reset branch keeps its capture slack; on this base the
spare gates take their enables from a register in each region, so the
nearest spare serves.

Room for the crossing net
~~~~~~~~~~~~~~~~~~~~~~~~~

M1 carries the row rails and M2 and M4 run east-west, so within M1 to M4
the crossing net runs north-south only on M3. Its column is bounded by the
RAMs of interpolator pairs 4 (x 73.1 to 87.7 um, y 34.2 to 40.2 um) and 5
(x from 91.2 um, y 22.2 to 28.2 um), whose obstructions cover M1 to M4, so
the net climbs between them, from the spare at y 20.5 um to the bank at y
41 to 44 um, and turns west on M2 or M4. M3 counted on R16's final
database (``make pjc3_compact_predoff-track-room``, ``scripts/track_room.py``)
in the column from x 87.8 to 91.1 um, 92 tracks:

.. list-table::
   :header-rows: 1

   * - Band
     - Rows (um)
     - M3 length used
     - Tracks free over the whole band
   * - strip
     - 1.08 to 8.91
     - 27.5%
     - 2
   * - south
     - 8.91 to 40.23
     - 24.1%
     - 0
   * - north
     - 40.23 to 79.38
     - 26.5%
     - 0

Over the net's own span, from y 20.5 to 44.0 um, no track is free
throughout, but two pieces cross it: the track at x 89.433 um is free from
20.50 to 41.48 um, and the one at x 91.053 um from there to 44.00 um, with
one jog on M2 or M4 between them. Over the wider column from x 73 to 91 um,
with the RAM's box counted as blocked, M3 use is 37.7% in the south band
and 31.1% in the north band. The room is there, so the 7-mask target
stands; if the router still cannot finish a net below M5, the record shows
where and why, and M5 with V4 is added alone.

Opening a region
~~~~~~~~~~~~~~~~

Each used spare's clock gate takes its register's functional enable: the
core configuration's load enable (the enable of ``cfg_freeze``'s clock
gate, high in the core's local reset and when a configuration is applied
at a frame boundary) for ``spare_g30_gate_0``, and CTRL's load enable
(local reset, or a configuration acknowledged without error) for
``spare_r00_gate_3``. The region gate above it moves from its region's
enable net to an enable that is high whenever that one is:

- ``spare_r00_region_gate`` takes CTRL's load enable itself, which has
  several hundred picoseconds of room on ``hclk``.
- ``spare_k06_region_gate`` takes a superset of the core's load enable:
  the core's local reset or a request in service (``u_cdc.state[1]``, set
  in APPLY and SERVE), from a spare ``NAND2x1`` of the two registers'
  inverted outputs beside them. The load enable itself ends a path from
  the frame slot counter through the slot decode, and the region gate
  hangs about 120 ps earlier in the ``clk`` tree than the registers that
  launch it, so on the region gate it would leave about nothing of the
  20 ps reserve (design review, V1). The superset comes from two
  registers and one gate. It is high for the few cycles of each register
  or configuration access that the crossing serves, and in reset.

The region's clock then runs only in those cycles; the used spare's own
gate still loads the new register on its exact load enable. In reset the
region's other spare flip-flops, whose gates stay on the region's enable,
clear as before: the region's reset register and the domain's local reset
register (``u_cdc.local_rst``, ``u_regs.local_rst``) take the same reset
selection at the same edge, so the region gate and their gates are open
together for every cycle of a reset, however short. ``scan_en`` still
opens the region gate in shift. The other twelve region gates stay on
their regions' enables.

The region's tie-high (``spare_k06_region_open``, ``spare_r00_region_open``)
is left unconnected for a later change whose register needs a free-running
clock. Tying a region open costs, by R20's power record of the change, 0.0349 mW for
``k06`` and 0.0069 mW for ``r00`` at every load, against an expected cost
of the region's clock pin and the few cycles in which the load enable is
high for the opened enable. The idle target, 1% of the base's idle
(R20: 2.010 mW, so 0.020 mW), would not hold the two tie-highs.

Touched nets
~~~~~~~~~~~~

The nets that the change makes are routed whole. Existing nets that it
touches keep their base wiring and are opened only at the pins that
change: the twelve sum nets, which give up their pin register's D input
and take the ``AND2x2``'s input; the D nets of ``request_data[24]`` and
``hrdata[2]``, which give up the register's D input and feed the new
select; the load enables of the two new registers, which gain the used
gates' and the region gates' enables; the region enable nets of ``k06``
and ``r00``, which give up those two pins; the nets that the new gates tap
(register outputs, the local reset's inverse, the decode terms); and the
spare clusters' tie nets that give up a pin. Each touched net loses only
the wire that led to a pin that it gave up, back to where the rest of the
net branches off, and never below a via to M5; only the pieces to the pins
that it gains are routed, on M2 to M4 from pins on M1. No base wire on M5
or above is removed. Every other net is held as it is, clock nets
included.

Sign-off's frozen comparison against the base's final DEF keeps the base's
cells in their places (fill too), ports, pins, pin order and outline, and
holds M5 to M9 and V4 to V8, with cells added, removed, moved and resized
at zero and nets rerouted at most the change's own nets as goals.

Timing
~~~~~~

The used spare gate ``spare_g30_gate_0`` adds a load to the core's load
enable, whose path from the slot counter keeps 84.9 ps at that gate on the
change (R20, SS, capture); the base's own three gates on it lose some of
theirs. The twelve ``AND2x2`` stand inside the 45 ps reserve that the base
keeps on the paths into its port registers; the base's reserve trial left
127.3 ps on the CDR output bank (R20). Every limit of ``pjc3_compact`` holds at
678 ps in every mode at SS and FF. Every spare gate's and region gate's
enable keeps at least 20 ps of setup at SS in capture on the change's
layout, the two moved region enables included: they now take a functional
net where they took a region register's output.

Capture and test
~~~~~~~~~~~~~~~~

In capture the two spare flip-flops that hold the PRED_OFF registers
capture on their load terms, the 12 CDR pin registers, ``hrdata[2]`` and
``request_data[24]`` take new logic, and regions ``k06`` and ``r00`` clock
their spare flip-flops only when the load term is high (reset asserted
through the bypass, or a load). Shift is unchanged: the chains keep the
base's length, order and parity, with the two taken spares in their
places. Patterns are regenerated from the revision's netlist.

Power
~~~~~

With PRED_OFF at 0 the twelve ``AND2x2`` pass the sum and switch with it,
which ``pjc3_predoff`` measured at 0.006 mW of full load; at idle the sum
is still. The opened regions clock only on loads, requests in service and
resets. No window of the power workload applies a configuration or serves
a request (the load enables are 0 throughout the power runs' activity), so the power
check sees the opened regions closed and their enables still; what a
region costs while open is the tie-high figure below. Expected: each load
within 0.1% of the base's, against targets of at most 1% above the base's
at full load, frozen full load, one of three and idle, from the same run
at TT (own check), with the change's gates, new wires and opened regions
itemized and the tie-high's cost stated beside each opened enable's.

Checks
~~~~~~

Equivalence is against the patched RTL's synthesized netlist with the
base's spare flip-flops that the change leaves and the region cells as
laid out, the two opened region gates on the reference's own nets for the
two load enables. The project's checks on the change's routed layout:
wiring and vias by layer against the base, with the masks that change;
chains against the base's chain table with the taken spares; four-state
reset of RTL and netlist; clock arrival at the port registers against the
base's; the capture slack of every spare and region gate's enable; spares
left by cluster; pin order per edge; power at five loads beside the
base's.
