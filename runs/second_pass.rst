Second pass: reset selection kept, signals on M2 to M7
======================================================

Run R5 rebuilt the design from synthesis with the fixes that the first
whole sign-off run (R4) called for, at commit 4d81700: the test-mode reset
selection as the kept module ``pjc_reset_select``, signal routing on M2 to
M7, the router's finishing pass after detailed routing, and the engine's
operand registers in one ``always_ff`` block.

Synthesis gave 633 fewer logic cells than before (46,116 against 46,749),
and the outline shrank to 183.600 x 91.800 um (332 rows of 3,360 sites)
at 63.2% utilization. The chains stay at 571 or 572 registers for ``clk``
and 153 for ``hclk``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Note
   * - placement
     - +12.8
     - +13.0 (SS)
     - 64.6% utilization
   * - clock tree, after repair
     - +6.4
     - +10.0
     - 10.6% SLVT
   * - global route, before and after repair
     - +4.2, +12.3
     - -1.0, +10.0
     - no overflow
   * - detailed route
     -
     -
     - 0 markers after the finishing pass
   * - routed repair (ECO stage)
     - +10.6
     - +9.1
     - 5,559 hold buffers
   * - final
     - +10.4
     - +9.1
     - 63,231 cells, 68.3%, 10.4% SLVT

The worst setup paths end in the prediction summer's total and in the
engines' frequency update, for example::

    u_summer.total[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  859.36  848.91   10.44 (MET)
    g_engine[3].u_engine.g_sum[28]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  856.58  843.34   13.24 (MET)

Without M1 for signals, the detailed router still finished with no marker
after its finishing pass. The hand-off views (``make views``) were written
from this layout, one session for each corner.
