Ventspils-PJC interface
=======================

This is what the ports and registers of ``pjc`` do, in enough detail to
verify the block from its pins. Arithmetic and pipeline timing are given in
the specification, and each rule is stated once, either
there or here. The three-engine macro ``pjc3`` behaves the same but for the
items of its own section at the end.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 678 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - south
     - fabric clock, 2.5 ns
   * - ``hresetn``
     - in
     - 1
     - async
     - south
     - fabric reset, active low
   * - ``adc_valid``
     - in
     - 1
     - clk
     - west
     - ``adc_data`` holds a word
   * - ``adc_data``
     - in
     - 126
     - clk
     - west
     - 18 samples of 7 bits, sample 0 in bits 6:0
   * - ``eq_valid``
     - out
     - 1
     - clk
     - east
     - ``eq_data`` holds a word
   * - ``eq_data``
     - out
     - 144
     - clk
     - east
     - 18 samples of 8 bits, sample 0 in bits 7:0
   * - ``cdr_pd_error``
     - in
     - 14
     - clk
     - north
     - phase-detector error, valid every cycle
   * - ``cdr_pred_phase``
     - out
     - 12
     - clk
     - north
     - predicted phase
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - 52
     - hclk
     - south
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - 34
     - hclk
     - south
     - AHB-Lite slave outputs
   * - ``scan_en``, ``scan_mode``
     - in
     - 2
     -
     - south
     - shift enable, test mode
   * - ``scan_in[15:0]``
     - in
     - 16
     -
     - south
     - chain inputs, chain 15 on ``hclk``
   * - ``scan_out[15:0]``
     - out
     - 16
     -
     - south
     - chain outputs, tied low in the RTL

Every input is registered at its pins and every output comes from a register
at its pins. ``scan_en`` and ``scan_mode`` are 0 in functional use.

Sample path
-----------

A word presented with ``adc_valid`` high at edge T, while RUN is 1 in the
core, leaves on ``eq_data`` with ``eq_valid`` high after edge T + 5. Words
keep their order, gaps in ``adc_valid`` pass through as gaps in
``eq_valid``, and there is no stall. A word presented while RUN is 0, or
before the core's first functional edge, is dropped. Output samples 0 to 2 of
the first valid word after a core reset, or after RUN rises, use zeros as the
previous word's samples. ``eq_data`` keeps its last value while ``eq_valid``
is low. The arithmetic and the phase that each word uses are given in the
specification.

Error and prediction path
-------------------------

``cdr_pd_error`` is taken on every edge. ``cdr_pred_phase`` is the sum of
the enabled tones' latest outputs, saturated to 12 bits, and changes in every
cycle. It is zero while no tone is enabled (after the pipeline drains), and
zero during a core reset.

Register map
------------

``haddr`` decodes a 4 KB window of 32-bit words. Only 32-bit transfers
(``hsize`` = 2) at word-aligned addresses are accepted. Any other transfer
gets an ERROR response and has no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - bit 0 RUN; bit 1 FREEZE; bits 11:8 KA; bits 15:12 KG; other bits
       read 0
   * - 0x004
     - TONE_EN
     - RW
     - 0
     - bit k enables tone k; bits from ``TONES`` up read 0
   * - 0x008
     - STATUS
     - RO
     - ENGINES in 19:16
     - bit 0 CORE_READY; bit 1 CONFIG_BUSY; bits 19:16 ENGINES; writes
       ignored, OKAY
   * - 0x00C to 0x0FC
     - reserved
     - RO
     - 0
     - read 0, writes ignored, OKAY
   * - 0x100 + 8k
     - TONE_FREQ[k]
     - RW
     -
     - bits 17:0 a of tone k, read sign-extended to 32 bits; a write clears
       a's fraction bits
   * - 0x104 + 8k
     - TONE_GAIN[k]
     - RW
     -
     - bits 17:0 g of tone k, read sign-extended to 32 bits; a write clears
       g's fraction bits
   * - 0x400 + 0x100 b + 4 r
     - BANK[b][r]
     - RW
     -
     - bits 27:0 row r of coefficient bank b (b = 0 to 8, r = 0 to 63);
       bits 31:28 read 0
   * - 0x200 to 0x3FC, 0xD00 to 0xFFC
     - unmapped
     -
     -
     - ERROR

RUN starts the sample path, and FREEZE holds the frequency coefficient and
gain of every tone while the tones keep running. FREEZE exists from release
1.1; in release 1.0 bit 1 of CTRL reads 0 and writes to it are ignored.

CTRL, TONE_EN and STATUS are held in the fabric. Reads of them, and writes to
TONE_EN, complete with no wait state. A write to CTRL updates the register
and then sends CTRL and TONE_EN together to the core as the configuration.
The transfer is held with ``hreadyout`` low until the core has taken the
configuration, at its next frame boundary. Tone and bank accesses are carried
out by the core and are held the same way until the core answers.

CORE_READY is 1 when the fabric sees the core out of reset and has sent it
the configuration after that reset, or after its own reset, by a write to
CTRL. After a fabric reset alone it reads 0 until CTRL is written, because
the fabric no longer knows what the core holds. After both resets it reads
1 once the fabric has resent the configuration if the fabric left reset
before it saw the core's flag fall, and otherwise 0 until CTRL is written.
CONFIG_BUSY is 1 while the
fabric resends the configuration after a core reset. ENGINES is the number of
engines built. A CTRL write that ends with ERROR leaves CTRL unchanged.

The fabric sees a core reset through the core's reset flag, which rises with
the reset and falls 16 core cycles after the core's first functional edge,
plus the two ``hclk`` edges of its synchronizer. The core's reset ends, for
the AHB, when the fabric sees the flag fall.

TONE_FREQ and TONE_GAIN of a tone k at or above ``TONES`` get an ERROR
response. The tone's regfile contents have no reset and survive both resets.
Below each of a and g the core keeps five fraction bits, which the tone's
loops update and no register reads; a write of TONE_FREQ or TONE_GAIN
clears its field's fraction. The loop updates are truncated after an engine's
dither word has been added below the fraction (specification, resonator
engines), so the values that the loops reach depend on every enabled slot of
the engine since its dither register last took its seed, at the core reset or
after all its tones were disabled. A read returns the value that the tone's next
slot reads. A write is refused
with ERROR while the tone is enabled in the core and the core is not frozen.
A write to an enabled tone of a frozen core takes effect in the tone's next
slot, and the tone keeps the written value while FREEZE stays set. In
release 1.0 every write to an enabled tone is refused.

BANK rows have no reset and survive both resets. An access while RUN is 1 in
the core gets an ERROR response and has no effect.

Responses
~~~~~~~~~

An accepted transfer with no wait completes in its data phase with
``hreadyout`` high and ``hresp`` low. A transfer that waits holds
``hreadyout`` low with ``hresp`` low. An ERROR response takes two cycles:
``hresp`` high with ``hreadyout`` low, then ``hresp`` high with
``hreadyout`` high. IDLE and BUSY transfers get a zero-wait OKAY response.
Read data is valid only in the last cycle of an OKAY response, and is zero
otherwise.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - bank access against the interpolator's reads
     - with RUN at 1 the access gets ERROR and the bank is unchanged; with
       RUN at 0 the interpolator does not read
   * - tone write against the tone's own write-back
     - refused with ERROR while the tone is enabled and the core is not
       frozen; while it is disabled there is no write-back and the write
       lands in the tone's next slot; while the tone is enabled and the core
       is frozen the tone's next slot computes with the written value and
       writes it back with the other field unchanged
   * - tone read while the tone runs
     - returns a and g as read in the tone's next slot, before that slot's
       update
   * - CTRL write while a tone or bank access waits
     - cannot happen: the bus holds one transfer at a time and every core
       access completes before the next starts
   * - access while the core is in reset, or waiting when it enters reset
     - ERROR, including an access already waiting when the fabric sees the
       core's reset flag; a bank or tone write that the core has not yet
       carried out when it enters reset is not carried out
   * - access in the first cycle after the core's reset ends (the flag falls
       in the fabric)
     - waits until the fabric has sent the configuration again, then
       proceeds as usual; an access between the rise of ``rst_n`` and the
       fall of the flag gets ERROR
   * - transfer while the fabric is in reset
     - not accepted: ``hreadyout`` is low
   * - access in the first cycle after the fabric's reset ends
     - accepted; an access that needs the core waits until the fabric's
       32-cycle guard has passed, then proceeds; fabric registers read their
       reset values; while the fabric sees the core's reset flag it ends
       with ERROR at once, within the guard too
   * - fabric reset while a core access is in flight
     - the fabric abandons the transfer; the core carries the access out or
       drops it on the address and data it has taken, and never on changed
       ones. The fabric takes the write data from ``hwdata`` when it raises
       its request, in the transfer's data phase
   * - configuration after a fabric reset alone
     - none is sent; the core keeps its last configuration until CTRL is
       written
   * - tone enable in mid-run
     - takes effect at a frame boundary; the tone starts from zero state with
       the a and g written while it was disabled, and its output is zero
       until its first slot; a tone enabled by the same CTRL write that sets
       FREEZE starts the same way and keeps its a and g
   * - FREEZE set or cleared in mid-run
     - takes effect at a frame boundary, for all slots of the frame; a frozen
       tone's a and g stay as its last unfrozen slot wrote them, or as last
       written over the AHB
   * - core reset while frozen
     - the core's FREEZE and enables clear; the fabric sends CTRL, with
       FREEZE, and TONE_EN again when the core's reset flag falls, and the
       tones restart from zero state with their a and g unchanged
   * - fabric reset while frozen
     - CTRL and TONE_EN read 0 and nothing is sent; the core stays frozen
       with its last configuration, or with that of a CTRL write that the
       reset abandoned, until CTRL is written. The fabric cannot show the
       core's configuration, so firmware keeps its own copy of CTRL and
       TONE_EN and writes TONE_EN and then CTRL with the same enables, which
       restarts no tone
   * - tone disable in mid-run
     - takes effect at a frame boundary; the tone's output leaves the sum's
       inputs at once, so a configuration applied at edge B reaches
       ``cdr_pred_phase`` after edge B + 3, and its state, a and g are held

The three-engine macro ``pjc3``
-------------------------------

``pjc3`` has the ports, port timing, register map and responses of
``pjc`` in release 1.1, FREEZE included, with 24 tones in place of 32.
Only the items in this table differ.

.. list-table::
   :header-rows: 1

   * - Item
     - ``pjc3``
   * - STATUS bits 19:16 (ENGINES)
     - 3
   * - TONE_EN
     - bits 23:0 enable tones 0 to 23; bits 31:24 read 0 and are ignored on
       write, so a write of 0xffffffff reads back 0x00ffffff and enables
       tones 0 to 23 alone
   * - TONE_FREQ[k] and TONE_GAIN[k], k = 24 to 31 (0x1C0 to 0x1FC)
     - every read and write gets ERROR and has no effect, whatever TONE_EN
       and FREEZE hold
   * - partial load (power)
     - one engine of three enabled: TONE_EN 0x000000ff (tones 0 to 7)

Tone k is served by engine k / 8 in context k mod 8, as in ``pjc``. The
configuration transfer carries TONE_EN bits 23:0.

.. list-table::
   :header-rows: 1

   * - Case on ``pjc3``
     - Outcome
   * - write of TONE_EN with bits 31:24 set, then CTRL
     - tones 0 to 23 follow bits 23:0; TONE_EN reads back with bits 31:24 at
       0
   * - tone access to k = 24 to 31 while frozen, or while TONE_EN bit k was
       written 1
     - ERROR and no effect

The speed grade ``pjc3_56g``
----------------------------

``pjc3_56g`` is ``pjc3`` at a 640 ps core clock (1.5625 GHz, the baud
rate of a 56.25 Gb/s PAM4 lane over 18), for a chip whose lanes run at
that rate. At its ports it is ``pjc3``: the same names, widths, edges,
layers and pin positions, the same register map and responses, the same
reset behaviour and the same latency in ``clk`` cycles from ADC sample to
equalizer output and from CDR error to predicted phase, so every table of
``pjc3`` above holds for it unchanged. The chip drives it with a 640 ps
``clk`` and the 400 MHz ``hclk``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``pjc3``
     - ``pjc3_56g``
   * - ``clk`` period
     - 678 ps
     - 640 ps
   * - ADC input budget outside the macro
     - 271 ps
     - 271 ps (unchanged in ps)
   * - equalizer output budget outside the macro
     - 305 ps
     - 305 ps (unchanged in ps)
   * - CDR input and output budgets outside the macro
     - 441 ps each
     - 441 ps each (unchanged in ps)
   * - mean ``clk`` arrival at the port registers, from the ``clk`` pin
     - 244.5 ps at SS, 141.5 ps at FF (R12)
     - within 10 ps of ``pjc3``'s at each corner
   * - mean ``clk`` arrival at all registers, which the port budgets count
       from
     - 246.3 ps at SS, 142.9 ps at FF (R12)
     - within 10 ps of ``pjc3``'s at each corner
   * - AHB and scan budgets
     - 50% of their clock
     - 50% of their clock
   * - level, top module and view names
     - ``pjc3``
     - ``pjc3_56g``

The budgets outside the macro are the same in picoseconds, and the macro's
port registers see the clock within 10 ps of ``pjc3``'s. A chip that has
closed its top-level paths to ``pjc3`` at 640 ps with 10 ps of margin on
each port path, setup and hold, therefore keeps them when it swaps in the
grade. Otherwise, and for a chip closed only at 678 ps, the paths to the
macro must be timed again with the grade's views.

The power revision ``pjc3_lp``
------------------------------

``pjc3_lp`` is a revision of ``pjc3`` with lower standard-cell power, under
the macro's own name: its module, netlist, LEF macro, GDS top cell and
Liberty cell are ``pjc3``, so a chip's netlist does not change. At its ports
it is ``pjc3`` cycle for cycle: the same names, widths, edges, layers, pin
positions and order, the same register map and responses, the same reset
behaviour and the same latencies, with the same 678 ps ``clk`` and 400 MHz
``hclk``. Every table of ``pjc3`` above holds for it unchanged.

Inside, a frozen slot that carries no tone write no longer writes its
coefficients back. The stored values do not change by it, because a frozen
slot writes back exactly what it read, so nothing changes that a register
read or a port can see:

- A read of TONE_FREQ or TONE_GAIN while FREEZE is set returns the value
  last written, as in ``pjc3``.
- A write to a frozen enabled tone (OKAY, as in release 1.1) is carried by
  its own slot, which is never held, computes with the written field and
  writes the whole word back at R+7.
- When FREEZE is set or cleared at a frame boundary, contexts still in
  flight keep the FREEZE value of the frame in which they were read.
- A core reset or a fabric reset while frozen behaves as in ``pjc3``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``pjc3``
     - ``pjc3_lp``
   * - ports, pins, pin order, outline, supply grid, scan ports
     - as built
     - ``pjc3``'s
   * - mean ``clk`` arrival at the port registers
     - 244.5 ps at SS, 141.5 ps at FF (R12)
     - within 10 ps of ``pjc3``'s at each corner
   * - scan chains: lengths and parities
     - ``pjc3``'s table
     - the revision's own table (integration notes); test patterns are
       generated again from the revision's netlist
   * - timing, parasitic and power views
     - ``pjc3``'s
     - the revision's own, in its level's folder
   * - level name; module and view names
     - ``pjc3``; ``pjc3``
     - ``pjc3_lp``; ``pjc3``

The spare-cell base ``pjc3_spare``
----------------------------------

``pjc3_spare`` is the tape-out base of the macro: ``pjc3_lp`` laid out
again with spare cells and an ECO reserve, so that a later change can be
made in the metal masks alone. At its ports it is ``pjc3_lp``, and so
``pjc3``, cycle for cycle, and every table of ``pjc3`` above holds for it
unchanged. Its module and view names are ``pjc3``.

The spares add 80 scan flip-flops (72 on ``clk``, 8 on ``hclk``) to the
chains, each behind its own clock gate, which opens in shift and in the
reset of its clock's domain. They hold 0 from the first reset on, and in
capture without reset they hold, so test patterns see them as shift-only
cells, and the
base's chain table (integration notes) replaces ``pjc3_lp``'s. The other
spares are combinational cells with tied inputs and open outputs.

.. list-table::
   :header-rows: 1

   * - Item
     - ``pjc3_lp``
     - ``pjc3_spare``
   * - ports, pins, pin order, outline, supply grid, scan ports
     - ``pjc3``'s
     - ``pjc3``'s
   * - mean ``clk`` arrival at the port registers
     - within 10 ps of ``pjc3``'s
     - within 10 ps of ``pjc3``'s at each corner
   * - scan chains: lengths and parities
     - the revision's table
     - the base's own table, with the spare flip-flops
   * - spare cells
     - none
     - 1,591 in 72 grid clusters, 39 port groups and two register-block
       clusters (spare table)
   * - level name; module and view names
     - ``pjc3_lp``; ``pjc3``
     - ``pjc3_spare``; ``pjc3``

Prediction off on ``pjc3_predoff``
----------------------------------

``pjc3_predoff`` is the spare-cell base ``pjc3_spare`` with one function
added in metal only: PRED_OFF, which holds ``cdr_pred_phase`` at zero while
the tones, their adaptation and the sample path run on. The lane's firmware
sets it while the CDR relocks or is calibrated. Its module and view names
are ``pjc3``, and its ports, pins, clocks, register map, responses and
latencies are ``pjc3``'s but for the items below.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - bit 0 RUN; bit 1 FREEZE; bit 2 PRED_OFF; bits 11:8 KA; bits 15:12
       KG; other bits read 0

On the other levels bit 2 of CTRL reads 0 and writes to it are ignored.

PRED_OFF is sent to the core with the rest of CTRL and TONE_EN, and takes
effect at the frame boundary at which the core takes that configuration,
at the edge that the specification gives. From then on ``cdr_pred_phase``
is zero in every cycle until a configuration without PRED_OFF is taken,
after which it shows the sum of the enabled tones again from the edge that
the specification gives, with no restart of any tone. While PRED_OFF is
set:

- every tone keeps running and adapting (unless FREEZE is set), and its
  output keeps reaching the sum,
- the interpolator keeps using the phase that the sum predicts, so
  ``eq_data`` and ``eq_valid`` are exactly what they would be without
  PRED_OFF,
- tone and bank accesses, their responses and the checks of RUN, FREEZE
  and the enables are unchanged.

.. list-table::
   :header-rows: 1

   * - Case on ``pjc3_predoff``
     - Outcome
   * - PRED_OFF set or cleared in mid-run
     - takes effect at a frame boundary; the CTRL write completes after the
       core has taken it
   * - PRED_OFF and FREEZE set or cleared by one CTRL write
     - both take effect at the same frame boundary; the tones keep ringing
       with their a and g held while ``cdr_pred_phase`` is zero
   * - core reset while PRED_OFF is set
     - ``cdr_pred_phase`` is zero from the fourth edge after ``rst_n``
       falls; the fabric sends CTRL, with PRED_OFF,
       and TONE_EN again when the core's reset flag falls, so the tones
       restart from zero state with PRED_OFF already set
   * - CTRL write while the fabric sees the core's reset flag
     - ERROR; CTRL keeps its PRED_OFF, which is the value sent again after
       the reset (a write that the core applied in the last edges before
       its reset also ends with ERROR, and the reset then clears it)
   * - CTRL write with ERROR for its size or alignment
     - no effect on CTRL or on the core
   * - access in the first cycle after the core's reset ends, with PRED_OFF
       set
     - waits until the fabric has sent the configuration again, as on
       ``pjc3``; ``cdr_pred_phase`` stays zero
   * - fabric reset while PRED_OFF is set
     - CTRL and TONE_EN read 0 and nothing is sent; the core keeps PRED_OFF,
       or the PRED_OFF of a CTRL write that the reset abandoned, and
       ``cdr_pred_phase`` stays zero until CTRL is written
   * - access in the first cycle after the fabric's reset ends, with
       PRED_OFF set
     - accepted, as on ``pjc3``; CTRL reads 0

In capture the change differs from the base: the two spare flip-flops that
now hold CTRL's and the core's PRED_OFF capture on their load terms, and the
12 CDR pin registers, ``hrdata[2]`` and ``request_data[24]`` take new logic.
Shift does not change, and the chains are the base's in length, parity and
order. Test patterns are generated again from the change's netlist.

The fabric cannot show the core's configuration after a fabric reset alone.
Firmware therefore keeps its own copy of CTRL, PRED_OFF included, and of
TONE_EN, and writes TONE_EN and then CTRL with the same enables and the same
PRED_OFF, which restarts no tone and leaves ``cdr_pred_phase`` at zero.
Writing CTRL without PRED_OFF instead returns the prediction to the pin at
the frame boundary that takes it.

The compact derivative ``pjc3_compact``
---------------------------------------

``pjc3_compact`` is ``pjc3_lp``'s function with the spare cells of
``pjc3_spare``, in a smaller outline, under its own name. At its ports it
is ``pjc3_lp``, and so ``pjc3``, cycle for cycle, and every table of
``pjc3`` above holds for it except the outline and the pin coordinates.
It is not a drop-in for ``pjc3``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``pjc3``
     - ``pjc3_compact``
   * - die (um)
     - 170.640 x 85.320 (14,559.1 um2)
     - 160.920 x 80.460 (12,947.6 um2)
   * - core (um), from (1.08, 1.08)
     - 168.480 x 83.160
     - 158.760 x 78.300
   * - pin names, directions, layers (M4 west and east, M5 north and south)
     - as listed above
     - ``pjc3``'s
   * - edge of each pin and order along each edge
     - as listed above
     - ``pjc3``'s
   * - supply pins
     - M8 and M9 straps, 10.8 um pitch
     - ``pjc3``'s pitch in the smaller core
   * - scan ports
     - 16 chains
     - 16 chains, the level's own chain table
   * - module, LEF macro, GDS top cell, Liberty cell
     - ``pjc3``
     - ``pjc3_compact``

Pins by edge, from ``pjc3``'s places:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Span in ``pjc3_compact`` (um, along the edge)
   * - west
     - ``adc_valid``, ``adc_data``
     - 8.940 to 24.780
   * - east
     - ``eq_valid``, ``eq_data``
     - 8.940 to 23.916
   * - south
     - ``clk`` (at 80.460), ``rst_n``, ``hclk``, ``hresetn``, AHB,
       ``scan_*``
     - 0.780 to 152.700
   * - north
     - ``cdr_pd_error``, ``cdr_pred_phase``
     - 80.220 to 86.940

Every pin keeps its neighbours along its edge, so a tile that routed to
``pjc3`` keeps its net order at each edge and only the distances change.
The exact coordinates are in the level's LEF view.

The spare flip-flops and the 14 region reset registers join the chains,
so test patterns are regenerated from the level's chain table. The spare
flip-flops hold 0 from the first reset on. The region reset registers
capture the reset of their clock's domain, and in capture they take it
from the reset port through the reset bypass, as the design's own local
reset registers do.

Prediction off on the compact base, ``pjc3_compact_predoff``
------------------------------------------------------------

``pjc3_compact_predoff`` is ``pjc3_compact`` with PRED_OFF added in metal
only, as ``pjc3_predoff`` added it to ``pjc3_spare``. Its module and view
names are ``pjc3_compact``, and it is a drop-in for ``pjc3_compact``: the
outline, pins and pin coordinates, pin order, layers, supply straps and
the 16 scan ports are the base's. At its ports it is ``pjc3_predoff``
cycle for cycle: CTRL bit 2 is PRED_OFF, and the register map, the cases
and the firmware sequence of the section on ``pjc3_predoff`` hold as
written there.

.. list-table::
   :header-rows: 1

   * - Item
     - ``pjc3_compact``
     - ``pjc3_compact_predoff``
   * - CTRL bit 2
     - reads 0, writes ignored
     - PRED_OFF (RW, reset 0)
   * - masks
     - all
     - M1 to M4 and V1 to V3 change; every other layer is the base's
   * - test patterns
     - the base's
     - regenerated (capture changes, below)

In capture the change differs from the base: the two spare flip-flops that
now hold CTRL's and the core's PRED_OFF capture on their load terms, the
12 CDR pin registers, ``hrdata[2]`` and ``request_data[24]`` take new
logic, and the spare region gates ``k06`` (``clk``) and ``r00`` (``hclk``)
open only when those load terms are high, where the base opens them only
in reset. Shift does not change: the chains are the base's in length,
order and parity. Test patterns are generated again from the revision's
netlist and chain table.
