Power revision pjc3_lp: pjc3 with its standard-cell power recovered
===================================================================

``pjc3_lp`` is ``pjc3`` built again as a drop-in for it under the macro's
own name. ``make pjc3_lp-source`` derives its sources as ``pjc3``'s, with
``eco/power.patch`` applied after the freeze patch; the top module stays
``pjc3``. The floorplan holds ``pjc3``'s outline and places every signal pin
from ``flow/pins_pjc3.txt``. ``signoff/pjc3_lp.toml`` signs it off against
the locked ``signoff/pjc3_lp.limits.toml``, with the power goal and the
frozen comparison with ``pjc3``'s final DEF. The breakdown of ``pjc3``'s
power that chose the measures is in ``pjc3_lp_breakdown.rst``.

Every power figure below is the own check at TT on the routed netlist over
each case's window (full, frozen, one of three and two of three 2,055.7 ns,
idle 696.3 ns), in mW of standard cells, against ``pjc3``'s loads of R13
measured the same way. ``pjc3``'s layout was rebuilt here from the
revision's flow files and its final DEF equals R13's byte for byte, so its
R13 loads serve as the reference of the development runs.

Development runs
----------------

All at eight threads.

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - L0
     - ``signoff run signoff/pjc3_lp.toml --only lock,design,bench`` on the
       first patch
     - passed: the locked bench, 16 of 16 runs
   * - L1
     - first patch (held slots: a pipeline, loop products, write data and
       write enable), ``pjc3``'s settings, synthesis to the final stage
     - synthesis 47,763 cells, 7,420 flip-flops, 8,011.6 um2, 4 ps to
       spare; final +11.5 ps at SS, +6.9 ps hold at FF, SLVT 15.5%;
       full 50.65 (99.2%); frozen at placement 88.5% of the placed full
       load (50.06 against 56.57)
   * - L2
     - L1 with the clock edge at the registers aimed at 60 ps, the router's
       power recovery after the repair on global routes, and the
       threshold-voltage recovery with no pass cap
     - the power recovery changed no cell; SLVT 1.2% (4,009 cells back to
       LVT in 2,615 passes, none left); final +5.9 ps, hold +10.2 ps;
       full 49.78 (97.5%), frozen 45.70 (89.5%); clock group 8.55 against
       L1's 8.57; port registers' clock +35.6 ps at SS and +23.7 ps at FF
       against ``pjc3``'s, so the drop-in fails. The 60 ps aim and the
       power recovery were dropped.
   * - P3
     - L2's floorplan placed again with the router's own power pricing,
       which prices registers' clock pins and gives slack beyond the
       target to power (its settings in ``tools/README.rst``)
     - placed power 56.34 against L2's placed 56.57 (-0.4%, both with
       estimated wires and ideal clocks); not taken on
   * - L3
     - second patch after the review's R2 (the loop products read copies of
       ``s1`` and ``s``, held with the error operands), threshold-voltage
       recovery with no cap
     - synthesis 46,681 cells, 7,552 flip-flops, 7,938.1 um2, 0 ps to
       spare; final +3.9 ps, hold +10.5 ps, SLVT 0.6%; full 50.20 (98.3%),
       frozen 38.28 (75.0% of ``pjc3``'s full, 74.8% of its frozen),
       one of three 63.1%, idle 3.8%; port registers' clock -15.3 ps at SS
       (fails) and -8.6 ps at FF
   * - L3s
     - the whole sign-off run on L3
     - 28 passed; goals FAIL on ``power_mw`` 45.502 mW (goal 45.278 mW);
       record had no row yet
   * - L4
     - L3 with one ``BUFx16f`` ahead of the root of the ``clk`` tree
     - final +6.1 ps at SS, +8.6 ps hold at FF, SLVT 0.6%, 50,234 cells,
       1,156 hold buffers, 65.3%; port registers' clock +4.5 ps at SS and
       +3.6 ps at FF (all registers +5.4 and +5.4 ps); full 50.09 (98.1%),
       frozen 38.22 (74.8%, 74.7% of ``pjc3``'s frozen), one of three
       31.59 (63.1% of its own full), two of three 39.89, idle 1.90 (3.8%)
   * - L4s
     - the whole sign-off run on L4
     - 28 passed; goals FAIL on ``power_mw`` 45.502 mW; record had no row
       yet
   * - C1, C2
     - L4's placement with the clock tree built of ``BUFx4`` and ``BUFx6f``
       alone (C1), and without the trunk's wide rule (C2)
     - clock group at placement 8.788 and 8.738 mW against 8.743 for L4's
       own settings; neither taken
   * - E5
     - L4's routed database through the routed repair with a second pass of
       the threshold-voltage recovery, LVT logic to RVT
     - 12,166 cells to RVT, 6,790 kept, none left, in 18,168 passes (about
       13 minutes on one thread); worst setup 5.0 ps; full load on
       estimated wires 49.93 against L4's 50.39 (-0.47 mW, the
       combinational group 20.81 against 21.26); taken
   * - L5
     - L4 with the RVT pass (commit cb966b6)
     - final +6.1 ps at SS, +8.6 ps hold at FF, SLVT 0.6%, 50,234 cells,
       1,156 hold buffers, 65.3%; port registers' clock +4.5 ps at SS and
       +3.6 ps at FF; full 49.62 (97.1%), frozen 37.91 (74.2% of
       ``pjc3``'s full, 74.1% of its frozen), one of three 31.32 (63.1% of
       its own full), two of three 39.53, idle 1.90 (3.8%)
   * - L5s
     - the whole sign-off run on L5, with the goal's pending row
     - 28 passed, setup +10.2 ps, hold +9.0 ps; goals OPEN on
       ``power_mw`` 45.421 mW (standard cells 9.231 mW, 3.5% under
       ``pjc3``'s 9.563 mW); record had no row yet

Measures against their expectations
-----------------------------------

The expected savings were written into the specification before each
measure ran, except the first patch, whose expectation was the plan's
(about 5 mW frozen) and the breakdown's 3.4 mW.

.. list-table::
   :header-rows: 1

   * - Measure
     - Expected (full / frozen)
     - Measured (full / frozen)
     - Kept
   * - held slots, first patch (L1, L2)
     - none / 3.4 mW
     - -0.4 mW (L1's full against ``pjc3``'s, with its own synthesis) /
       -4.1 mW (L2's frozen against its full)
     - yes
   * - loop product operands held (L3)
     - +0.4 / -5 to -7 mW
     - +0.4 / -7.4 mW (L3 against L2)
     - yes
   * - 60 ps clock edge at the registers (L2)
     - -1.0 to -1.5 mW
     - -0.2 mW in the clock group, and the port registers' clock 36 ps
       late
     - no
   * - power recovery after the repair on global routes (L2)
     - -1.5 to -2.5 mW
     - no cell changed
     - no
   * - SLVT to LVT with no pass cap (L2 on)
     - -0.3 to -0.5 mW
     - -0.9 mW together with the 60 ps edge (L2 against L1); SLVT 15.5%
       to 1.2%
     - yes
   * - LVT logic to RVT (E5, L5)
     - -0.5 to -1.0 mW
     - -0.47 mW
     - yes
   * - power pricing at placement (P3)
     - -0.3 to -0.8 mW
     - -0.23 mW placed
     - no
   * - smaller tree buffers, no trunk rule (C1, C2)
     - not written before the run
     - +0.05 and -0.01 mW in the clock group at placement
     - no
   * - clock root stage (L4)
     - a few uW; brings the port registers' clock back within 10 ps
     - +0.1 mW in the clock group; arrival +4.5 ps at SS
     - yes

Targets
-------

Against ``pjc3``'s loads of R13 (L5; the release run's figures are in
release_1_4.rst):

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - full load at most 90% of ``pjc3``'s full load
     - 97.1%, not met (pending)
   * - frozen full load at most 85% of ``pjc3``'s full load, and below its
       frozen load
     - 74.2% and 74.1%, met
   * - idle at most 15% of the revision's full load
     - 3.8%, met
   * - one engine of three at most 75% of the revision's full load
     - 63.1%, met
   * - sign-off's ``power_mw`` at most 45.278 mW
     - 45.421 mW in L5 (45.502 mW in L3 and L4), not met (pending)

The full-load target and the sign-off goal stay pending after three
attempts each (L2's clock edge with power recovery and the SLVT recovery;
P3's power pricing; C1 and C2's tree settings with L5's RVT pass), with
L5's 97.1% and 45.421 mW as the best figures. What limits them: at
full load every engine slot, interpolator pair and summer register loads
every cycle, so the clock network (19.0 mW of ``pjc3``'s 51.1, 10.3 of it
in the flip-flops' clock pins) and the data path's own switching do not
shrink with enables, and the plan's measures within the layout (sizes,
thresholds, the tree's settings) reach about 3% of the standard cells.
Sign-off's whole run adds phases (reset, bank load with RUN low, drain) in
which the ungated part of the tree and the ungated flip-flops carry most
of the power, and no frozen slot. A larger cut at full load would need
changes outside the plan's patch, such as clock enables in the
interpolator and the summer, or a multiplier arrangement that a zero
operand quiets.

Worst paths by class
--------------------

At SS, ``make pjc3_lp-paths`` on L5 against ``pjc3``'s R13 (ps):

.. list-table::
   :header-rows: 1

   * - Class
     - placed, ``pjc3``
     - placed, revision
     - final, ``pjc3``
     - final, revision
   * - adc
     - 165.3
     - 155.4
     - 113.1
     - 42.7
   * - eq
     - 93.9
     - 106.4
     - 62.9
     - 47.9
   * - cdr_in
     - 103.9
     - 95.3
     - 33.0
     - 6.1
   * - cdr_out
     - 88.3
     - 77.7
     - 80.0
     - 28.2
   * - sram_in
     - 96.5
     - 75.2
     - 113.8
     - 8.9
   * - sram_out
     - 224.1
     - 202.7
     - 213.2
     - 199.9
   * - engine
     - 11.2
     - 13.4
     - 20.5
     - 6.2
   * - comb
     - 12.4
     - 16.0
     - 19.0
     - 6.7
   * - summer
     - 12.8
     - 17.7
     - 20.8
     - 6.5
   * - interpolator
     - 24.7
     - 37.9
     - 47.3
     - 6.9
   * - registers
     - 405.2
     - 409.1
     - 364.0
     - 253.8
   * - other
     - 17.2
     - 18.5
     - 23.1
     - 6.4

The engine class, which holds the new enables and the operand copies,
placed at +13.4 ps against ``pjc3``'s +11.2 ps. At the final stage most
classes stand near 6 ps because the threshold-voltage recovery gives every
path's slack beyond 5 ps to higher thresholds; the worst end is the CDR
input at +6.1 ps, as in the grade.

Not run or not closed
---------------------

- The held write data are checked at RTL by value only: a gate left open
  in a held slot reloads the same value (review R4). A toggle check of the
  held gates on the frozen netlist run was not written.
- The review came after the first patch was synthesized and laid out (L1,
  L2), not before.
- The threshold-voltage recovery's RVT pass takes about 13 minutes on one
  thread in the ECO stage.
- The own power check's activity covers each case window only; sign-off's
  whole run was not played on the gate-level netlist.
