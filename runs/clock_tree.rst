Clock trees
===========

This record gives the levels, insertion delay and skew of the ``clk`` and
``hclk`` trees of R10's final layout, against R7's, and says why the SRAM
clock pins are clocked where they are.

How the figures were made
-------------------------

``make records`` runs ``scripts/clock_pins.tcl`` twice on ``final.odb``
with ``final.spef``, one corner a session as sign-off times them (SS: 0.63
V, 100 C; FF), in mission mode with propagated clocks and the 5% derates.
It walks each clock from its port through the tree's buffers and gates and
writes every clock pin that it reaches: registers, clock gates (their
``CLK`` pins), SRAM clock pins, and registers on port paths (those within
eight logic levels of a data port: ``adc_*``, ``cdr_*``, ``eq_*`` and the
AHB ports), with the buffers and gates ahead of the pin and its early and
late arrival. ``scripts/clock_tree.py`` turns the two tables into the
record (``build/pjc/reports/clock_tree.rpt``). Insertion delay is the late
arrival at the pin, from the clock port at 0 ps; skew within a group is
the spread of those arrivals; levels are given as buffers+gates from the
port, with the number of pins at each.

Sign-off's own figures (``clock_latency_ns``, ``clock_skew_ns``,
``port_skew_ns``) count the registers of one level and pairs joined by a
path, and its port skew counts from that mean; the figures here count every
pin of a group, and the port registers' distance counts from the mean of
all registers of the clock.

R10
---

::

    clk: 9130 clock pins, mean register arrival 241.3 ps at SS, 139.2 ps at FF
      group             pins  levels (buffers+gates): pins          SS min / mean / max   skew    FF min / mean / max   skew
      registers         8281  3+2: 48, 4+2: 6310, 5+1: 686, 5+2: 820, 6+0: 50, 6+1: 291, 6+2: 15, 7+0: 53, 7+1: 8  225.6 /  241.4 /  259.8   34.2  123.9 /  139.3 /  150.0   26.1
      clock gates        526  1+0: 1, 2+0: 6, 3+0: 12, 3+1: 4, 4+0: 5, 4+1: 415, 5+0: 21, 5+1: 54, 6+0: 7, 6+1: 1   76.2 /  200.7 /  221.9  145.6   47.7 /  116.6 /  131.2   83.5
      SRAM clock pins     25  3+1: 3, 4+1: 12, 5+1: 4, 6+1: 6     161.4 /  225.2 /  298.1  136.8   85.4 /  127.3 /  174.0   88.6
      port registers     298  5+1: 189, 6+0: 1, 6+1: 107, 7+0: 1  231.5 /  237.5 /  244.4   12.9  128.6 /  136.2 /  141.5   12.9
      port registers from the mean register arrival: at most 9.8 ps at SS, 10.6 ps at FF

    hclk: 160 clock pins, mean register arrival 82.6 ps at SS, 47.9 ps at FF
      group             pins  levels (buffers+gates): pins          SS min / mean / max   skew    FF min / mean / max   skew
      registers           32  1+1: 4, 2+0: 28                      81.8 /   82.8 /   83.7    1.9   46.6 /   48.1 /   49.7    3.1
      clock gates          5  1+0: 5                               53.0 /   54.6 /   55.8    2.8   31.2 /   33.0 /   34.2    3.0
      port registers     123  1+1: 73, 2+0: 50                     81.0 /   82.5 /   84.0    3.0   46.0 /   47.8 /   49.8    3.8
      port registers from the mean register arrival: at most 1.6 ps at SS, 1.9 ps at FF

Sign-off's own figures for R10: clock latency 220.8 ps, skew 29.0 ps
between registers joined by a path, port skew 11.2 ps, clock slew at TT
29.3 ps (limit 60).

The ``clk`` tree reaches its registers through three to seven buffers
(the root ``BUFx16f``, ``BUFx12f`` trunk buffers, then ``BUFx4`` to
``BUFx8`` leaves) and up to two clock gates: a unit's gate and a gate that
synthesis inferred for a register enable below it. The clock gates are not
one level: a unit's root gate hangs two or three buffers below the port and
an inferred gate four or five, so their spread is the tree's structure, not
skew. The ``hclk`` tree is one root buffer and its leaves, with the five
gates of the register block on the root net.

R7, for comparison::

    clk: 9130 clock pins, mean register arrival 248.7 ps at SS, 142.8 ps at FF
      registers         8281  3+2: 48, 4+2: 5974, 5+1: 501, 5+2: 1171, 6+0: 50, 6+1: 484, 7+0: 53  237.0 /  248.7 /  264.7   27.7  134.0 /  142.8 /  152.5   18.5
      clock gates        526                                     80.8 /  209.9 /  260.5  179.7   47.3 /  121.1 /  146.7   99.3
      SRAM clock pins     25  6+1: 12, 7+1: 13                  297.7 /  312.2 /  331.4   33.7  170.6 /  176.3 /  183.2   12.6
      port registers     298                                    243.3 /  249.6 /  255.6   12.3  137.9 /  142.8 /  147.4    9.5
      port registers from the mean register arrival: at most 6.9 ps at SS, 4.9 ps at FF
    hclk: as R10 within 0.4 ps

Why the SRAM clock pins are where they are
------------------------------------------

The skew at the SRAM clock pins is deliberate. In R7 every SRAM pin came
about 60 ps after the mean register arrival at SS, one buffer below a leaf (and
for a bank, behind its own gate, which the tree builder had balanced as a
register). The registers that launch into an SRAM then left its inputs
60 ps short of its 50 ps hold requirement at FF, and 3,664 hold buffers
made it up (see the hold record).

In R10 the clock tree stage (``flow/sram_clocks.tcl``) places each pin by
the slack of its own paths, on a tap buffer beside a net of its own gating
branch: as early as the hold slack of its inputs at FF asks for (a target of
15 ps), but no earlier than the setup slack of those inputs at SS allows
with 80 ps kept for routing and repair. Its read data gain what the inputs
lose. The stage's report (``build/pjc/reports/cts_sram_clocks.rpt``) gives
for each pin the figures it went by, from placement estimates after the
tree::

    pin                       hold FF  setup in  setup out  shift   before   after (ps, SS)
    engine 0 coef wclk          -52.2     443.9          -  136.5    315.4   229.5
    engine 0 coef rclk            3.3     152.1      215.4   23.8    313.7   277.1
    engine 0 state wclk         -58.2     425.9          -  147.6    314.5   225.0
    engine 0 state rclk          38.3     146.2      251.2    0.0    311.9   313.6 (kept)
    engine 1 coef wclk          -36.4     455.3          -  104.3    279.6   207.6
    engine 1 coef rclk            0.1      97.5      281.2   17.5    281.0   283.6
    engine 1 state wclk         -34.8     462.7          -  101.4    284.2   201.7
    engine 1 state rclk          -2.3     150.3      300.8   35.4    285.4   250.6
    engine 2 coef wclk          -52.9     413.2          -  139.8    309.8   212.9
    engine 2 coef rclk           -8.7     123.6      258.9   43.6    310.6   293.2
    engine 2 state wclk         -42.4     479.6          -  118.7    311.4   210.5
    engine 2 state rclk         -15.4     147.0      277.2   63.1    311.4   249.0
    engine 3 coef wclk          -48.7     428.3          -  125.9    300.5   193.7
    engine 3 coef rclk           32.7      89.2      245.6    0.0    300.2   303.9 (kept)
    engine 3 state wclk         -42.0     483.6          -  113.2    303.0   191.0
    engine 3 state rclk          21.5     103.3      281.8    0.0    302.6   303.4 (kept)
    bank 0 clk                  -25.4     204.9      110.2   83.6    319.9   241.8
    bank 1 clk                  -40.1     207.5      115.4  113.4    313.0   196.4
    bank 2 clk                  -43.7     254.0      116.5  121.4    314.5   197.9
    bank 3 clk                  -43.0     251.8      120.1  122.9    317.5   202.5
    bank 4 clk                  -53.5     258.3      166.6  146.6    319.9   166.3
    bank 5 clk                  -37.0     243.6      178.8  110.6    321.1   196.8
    bank 6 clk                  -40.8     217.9      177.3  116.4    323.7   203.8
    bank 7 clk                  -28.1     197.5      184.3   90.2    310.2   214.3
    bank 8 clk                  -24.9     196.8      151.6   82.8    331.5   243.6

A pin lands where its branch has a net: the engine 0 write clocks could not
come earlier than their engine's gate output and a tap buffer (225 and 230
ps against targets of 167 and 179), and "after" is the placement estimate
once all pins had moved.

The paths that the skew serves:

* Regfile write clocks (``wclk``) come 24 to 57 ps before the mean register
  arrival at SS in the final layout (184 to 218 ps against 241). Their inputs are the coefficient and
  state write registers, with 413 to 484 ps of setup slack, and their hold
  at FF was short by 35 to 58 ps. Nothing is read on this clock.
* Bank clocks come 5 ps (bank 8) to 80 ps (bank 4) before the mean. Their inputs (write data
  from the crossing's copy registers, the address and the enables) had
  197 to 258 ps of setup slack, and their read data, which go to the
  interpolator's coefficient registers, 110 to 184 ps; both the hold of the
  inputs and the read path gain.
* Regfile read clocks (``rclk``) come 2 to 57 ps after the mean: their
  addresses and read enables come from the slot schedule with only 89 to
  152 ps of setup slack, so they moved 0 to 63 ps, and three stayed on
  their leaf since their inputs' hold was already met.

The SRAM views are typical-only and sign-off derates them by 10%, so the
SRAM paths' slack is an estimate at every corner.
