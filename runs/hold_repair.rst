Hold repair by class
====================

R7's routed layout held 5,422 hold buffers, about 9% of its instances (R5,
the run before it, held 5,559). This record traces them to their causes,
gives the fixes and what they gained, and says why the classes without a
fixed cause keep their buffers.

How the figures were made
-------------------------

``make records`` runs two scripts of the project's own:

* ``scripts/hold_paths.tcl`` reads a database, times it in every mode at
  SS and FF, and writes every hold endpoint whose slack is at most the
  flow's repair margin (10 ps), one path to an endpoint and scene, with the
  clock arrivals at the launching and capturing pins. It reads
  ``cts_tree.odb``, the clock tree stage's database after the tree and
  before any hold repair, on placement estimates. On a database with hold
  buffers it also follows each buffer (the instances whose names start
  with ``hold``) forward through logic to the endpoints that it delays.
* ``scripts/hold_classes.py`` puts each endpoint into a class by its pin
  and its path: SRAM data, address or enable pin; scan shift (a
  flip-flop's scan input); crossing (launch and capture clocks differ, or a
  synchronizer's first stage); port (a path from an input port or to an
  output port); register to register, by mode. A hold buffer counts to the
  class of the endpoints that it delays which were under the margin before
  repair; one that reaches none of them (its path lost slack later, at
  global or detailed routing) is classed by the kind of pin that it reaches
  and is counted in the column "later".

The records of R7 come from a rerun of R7's clock tree stage on R7's own
placement, with only the save of ``cts_tree.odb`` added (its tree and
repair came out as in R7: 4,630 hold buffers after the stage), and from
R7's final database with its extraction. Those of R10 come from R10's own
``make records`` (``build/pjc/reports/hold_classes.rpt``).

Before: R7 by class
-------------------

Endpoints at or below 10 ps of hold slack before repair, mission mode
(``func``; ``capture`` and ``shift`` gave the same figures but for the port
class, where they add the reset and scan inputs). Arrivals are in ps at the
clock pins, min / mean / max; the capture figure includes the 5% late
derate, and the launch figure the early one::

    class            scene         ends  <0 ps    worst       launch clock      capture clock
    sram_data        func_SS        561    535    -56.7    212 / 217 / 222    306 / 319 / 339
    sram_data        func_FF        675    637    -59.8    122 / 126 / 132    176 / 182 / 192
    sram_address     func_SS         62     44    -27.7    210 / 220 / 226    306 / 328 / 339
    sram_address     func_FF         82     82    -49.9    120 / 127 / 131    176 / 183 / 192
    sram_enable      func_SS          9      5    -21.2    213 / 218 / 226    306 / 318 / 330
    sram_enable      func_FF         21     17    -41.8    119 / 124 / 132    175 / 182 / 192
    scan_shift       func_SS         34      3     -6.2    206 / 214 / 220    253 / 261 / 273
    scan_shift       func_FF       1079    124    -11.3     39 / 124 / 133     50 / 147 / 157
    crossing         func_FF          1      0      7.3    121 / 121 / 121    144 / 144 / 144
    port             func_SS         98     77    -35.8     65 / 211 / 213     84 / 254 / 261
    port             func_FF        213     86    -26.5      38 / 86 / 123     47 / 103 / 149
    port             capture_SS     103     81    -51.1     65 / 209 / 213     84 / 251 / 261
    port             capture_FF     221     91    -32.5      38 / 85 / 123     47 / 103 / 152
    reg2reg_func     func_FF         33      0      4.1    119 / 123 / 130    145 / 149 / 154

Hold buffers of R7's final layout by class::

    class            buffers  later  cells
    sram_data           3206     25  2022 BUFx2_ASAP7_75t_R, 1184 BUFx4_ASAP7_75t_R
    sram_address         379      5  234 BUFx2_ASAP7_75t_R, 145 BUFx4_ASAP7_75t_R
    sram_enable           79      6  48 BUFx2_ASAP7_75t_R, 31 BUFx4_ASAP7_75t_R
    scan_shift          1391    270  1244 BUFx2_ASAP7_75t_R, 147 BUFx4_ASAP7_75t_R
    crossing               1      0  1 BUFx2_ASAP7_75t_R
    port                 242      0  166 BUFx2_ASAP7_75t_R, 76 BUFx4_ASAP7_75t_R
    reg2reg_func         124     99  124 BUFx2_ASAP7_75t_R
    total               5422    405

Causes and fixes
----------------

SRAM data, address and enable pins (3,664 buffers, 68%)
    Cause: the SRAM clock pins arrived 100 ps after the registers that
    launch into them at SS (319 against 217 ps) and 56 ps after at FF. The
    tree builder balanced each bank's own clock gate, whose only load is
    the bank, as if it were a register, so the bank's clock came a gate and
    a buffer after the registers; and every SRAM clock pin hung on its own
    buffer below a leaf of the register tree, a buffer after the leaf's
    registers. With the SRAMs' 50 ps hold requirement, each input needed 60
    ps or so of delay at FF, three to five buffers a pin.

    Fix (``flow/sram_clocks.tcl``, in the clock tree stage): each SRAM
    clock pin moves, by a tap buffer of its own beside the chosen tree net,
    to the net of its own gating branch whose arrival brings the hold
    slack of its inputs at FF to 15 ps. For a bank, whose gate drives only
    the bank, the gate's clock input moves to a net of the branch above.
    The move is bounded by the setup slack of the pin's own inputs at SS,
    less 80 ps kept for routing and repair; read data gain what the inputs
    lose. A pin whose inputs already had the slack stays where it is (three
    regfile read clocks). See the clock-tree record for the arrivals.

Scan shift (1,391 buffers, 26%)
    Cause: every shift path that needed hold delay joined two registers on
    different leaves of the tree (R7: all 124 endpoints under 0 ps at FF
    had launch and capture on different leaf buffers and clock gates). The
    chains had been stitched by location after global placement, before
    any tree existed, and neighbouring registers often sit on different
    leaves. Across leaves the capture can arrive later, and on-chip
    variation counts on both clock paths below the point where they part;
    a shift path has only a clock-to-output and a short wire to cover it.
    There is no lockup latch, and none is needed in a chain of one clock.

    Fix (``flow/scan_order.tcl``, in the clock tree stage): each chain
    keeps its registers and its two ends, so ports, lengths and parities
    stay, and the registers between the ends are taken a leaf at a time,
    leaves from the latest mean arrival at SS in 10 ps bins, the nearest
    leaf next within a bin and the nearest register next within a leaf.
    Shift paths become direct wires: 30 buffers and inverters that
    placement repair had put on them were left without a load and removed.
    The chains' length between register centres fell from 21.9 to 20.7 mm.

Hold delay cells
    Cause: the dont-use list barred every ``*xp*`` cell, and with it the
    kit's hold delay cells ``HB1xp67`` to ``HB4xp67``, so repair used
    ``BUFx2`` and ``BUFx4``. Fix (``flow/cells.tcl``): the RVT delay cells
    are free from the clock tree on.

Port paths (242 buffers): no cause fixed
    The specification's minimum outside delay is 0 ps at the mean clock
    arrival for every data port, so an input path's own wire and buffer
    must cover the register's hold time, 8 ps of hold uncertainty and the
    derates, and any lateness of the port register against the mean. The
    port registers lie within 8 ps of the mean at sign-off (R7's port skew
    figure). The only cause left inside the block is the budget itself;
    clocking the port registers earlier than the mean would spend the
    inputs' setup budget and the sign-off bound on port skew, and was not
    done.

Register to register (124 buffers): no cause fixed
    33 endpoints were under the 10 ps margin before repair and none under
    0 ps. 99 of the buffers reach no endpoint that was under the margin at
    the tree: their paths lost slack at routing (extracted wires against
    placement estimates), and the global-route and routed repairs padded
    them. They are the repair margin at work, not a skew to remove.

Crossings (1 buffer): no cause fixed
    The crossings between ``clk`` and ``hclk`` have no hold check (false
    paths for hold); the one endpoint is a synchronizer's first stage on a
    same-clock path, 7 ps above 0 before repair.

Scratch runs
------------

The fixes were judged from R7's own placement, in scratch runs from the
working tree between commits 0884367 and cbe9591, each from the clock
tree stage on (H1 to H4 with four or eight threads, H5 to H7 with eight, as
the flow runs). Setup is at SS and hold at FF on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Run
     - Change against R7
     - Hold buffers after the tree, final
     - SLVT
     - Setup, hold (ps)
     - Outcome
   * - H1
     - SRAM pins tapped straight onto tree nets; chains in 10 ps bins of
       arrival, snaking by location within a bin; delay cells freed
     - 1,134, 1,843
     - 13.5%
     - +16.5, +8.8
     - whole sign-off of its layout: every check passed but the record
       (cell area 3% off R7's), setup +19.7 and hold +8.3; but the taps
       loaded upper tree nets with long wires, and register skew at SS rose
       from 28 to 61 ps
   * - H2
     - H1's taps; chains a leaf at a time, leaves by arrival alone
     - 397 after the tree
     - 24.7%
     - +9.3 after the tree
     - stopped: scan wire 40 mm against 22, which loaded the registers'
       outputs and drove SLVT to the limit
   * - H3, H4
     - taps by a buffer of their own beside the chosen net (H3 let a tap
       land on another SRAM's tap, mended in H4); chains as in H1
     - H4: 1,254, 2,002
     - 12.2%
     - +13.0, +8.9
     - register skew back to 28 ps at SS; the shift paths still took
       1,518 buffers
   * - H5
     - H4's taps; chains a leaf at a time, leaves in 10 ps bins by arrival
       and by nearest neighbour
     - 569, 961
     - 13.9%
     - +17.0, +9.0
     - kept: committed as bcc8746; R8's layout equalled it, and failed
       sign-off on two faults of its own (see below)
   * - H6
     - H5 with the tap nets renamed and ``scan_en`` free in the flow's
       shift mode (from R8's placement, which equals R7's)
     - 1,049 final
     - 13.4%
     - +10.5, +9.6
     - sign-off's parasitics, electrical, slack and corners checks passed
       on it; run without the tool's run record, so the clock tree stage's
       failing setup check did not stop it (see ``release_1_0.rst``)
   * - H7
     - H6 with the scan enable's paths into ``hclk`` false in the flow's
       shift mode; run with the run record, every stage's checks passing
     - 751, 1,207
     - 10.9%
     - +13.1, +9.5
     - committed as cbe9591; R10's layout equals it

H5 at global route, against R7: setup +6.7 ps before repair and +13.8 ps
after (R7: +3.5 and +12.9), hold +10.0 ps after repair in both, and the
router's overflow message as in R7 (one track on one edge in the last
pass, none left after repair).

After: R10
----------

R10 is the whole sign-off from a clean checkout of commit cbe9591, the
release run; its layout equals H7's. Endpoints at or below 10 ps before
repair, from its own ``make records``::

    class            scene         ends  <0 ps    worst       launch clock      capture clock
    sram_data        func_FF        139     70     -4.4    119 / 122 / 124    118 / 127 / 131
    sram_address     func_FF          3      0      5.0    119 / 119 / 119    118 / 148 / 163
    sram_enable      func_FF          1      0      7.7    119 / 119 / 119    167 / 167 / 167
    scan_shift       func_SS          8      0      0.8    202 / 206 / 211    247 / 250 / 257
    scan_shift       func_FF        277     36    -13.7     39 / 122 / 132     50 / 144 / 153
    port             func_SS         80     64    -38.4     65 / 205 / 207     84 / 243 / 254
    port             func_FF        195     78    -29.5      38 / 81 / 121      47 / 96 / 149
    port             capture_SS      85     68    -42.2     65 / 202 / 207     84 / 239 / 254
    port             capture_FF     202     83    -29.5      38 / 81 / 121      47 / 95 / 149
    reg2reg_func     func_FF         39      2     -0.8    113 / 117 / 124    143 / 146 / 153

Hold buffers of R10's final layout by class::

    class            buffers  later  cells
    sram_data            282    142  200 HB1xp67_ASAP7_75t_R, 82 HB2xp67_ASAP7_75t_R
    sram_address          36     33  35 HB1xp67_ASAP7_75t_R, 1 HB2xp67_ASAP7_75t_R
    sram_enable            9      8  9 HB1xp67_ASAP7_75t_R
    scan_shift           444    124  426 HB1xp67_ASAP7_75t_R, 17 HB2xp67_ASAP7_75t_R, 1 HB3xp67_ASAP7_75t_R
    port                 146      0  63 HB1xp67_ASAP7_75t_R, 65 HB2xp67_ASAP7_75t_R, 8 HB3xp67_ASAP7_75t_R, 10 HB4xp67_ASAP7_75t_R
    reg2reg_func         290    243  286 HB1xp67_ASAP7_75t_R, 4 HB2xp67_ASAP7_75t_R
    total               1207    550

What is left, class by class:

* SRAM inputs (327 buffers, against 3,664). All 139 data endpoints under
  the margin are write data and masks of the regfiles of engines 0, 1 and
  2. A regfile hangs behind its engine's clock gate, so its write clock can
  come no earlier than the gate's output and a tap buffer: for engine 0
  that was 225 and 230 ps at SS, against the 167 and 179 ps that the hold
  target asked for. The rest of the class is "later": SRAM inputs that came out of
  the tree with 10 to 15 ps and lost some at routing.
* Scan shift (444, against 1,391). 277 shift paths still join two leaves
  with under 10 ps at FF: a leaf's registers spread over several chains'
  stripes, so every chain crosses leaves, and a crossing costs the
  on-chip variation of both branches.
* Port (146, against 242) and register to register (290, against 124):
  their causes are those given above. The register-to-register buffers
  are mostly "later" (243): paths that lost hold slack between the
  tree's estimates and the routed extraction.

Before and after
----------------

Sign-off figures are from the whole sign-off run; the others from the flow's
final report and the own checks of the same run.

.. list-table::
   :header-rows: 1

   * - Figure
     - R7 (7ed4900)
     - R10 (cbe9591)
   * - hold buffers
     - 5,422
     - 1,207
   * - cells (no taps, fill or macros)
     - 63,510
     - 59,264
   * - standard-cell area (um2)
     - 9,458.7
     - 9,048.1
   * - full-load standard-cell power, TT (own check, workload window)
     - 62.6 mW
     - 60.5 mW
   * - setup at SS (sign-off)
     - +19.1 ps
     - +18.3 ps
   * - hold at SS (sign-off)
     - +26.7 ps
     - +26.3 ps
   * - hold at FF (sign-off)
     - +8.2 ps
     - +9.5 ps
   * - SLVT share (own check)
     - 12.1%
     - 10.9%
