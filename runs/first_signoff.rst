First whole sign-off run
========================

Run R4 ran ``signoff run signoff/pjc.toml`` on the layout of run R3 (flow
of commit 506a7ef, RTL of commit 2f1babf), in every mode at every corner.
It took 34 minutes. The verdict was SIGNOFF FAIL with 23 checks passed::

    PASS  slack        69 of 69 items passed, 710 s
    PASS  corners      14 of 14 items passed, 714 s
    PASS  equiv        6 of 6 items passed, 854 s
    PASS  lvs          7 of 7 items passed, 579 s
    PASS  ir           2 of 2 items passed, 1746 s
    FAIL  structure    5 of 6 items passed, 94 s
    FAIL  crossings    2 of 4 items passed, 317 s
    ERROR rtl          0 of 1 items passed, 1045 s
    ERROR mutants      0 of 1 items passed, 1509 s
    FAIL  drc          3 of 4 items passed, 1578 s
    ERROR record       0 of 1 items passed, 0 s
    figures: ... setup_slack_ns=0.015537 hold_slack_ns=0.008152 ... power_mw=53.445 ...
    SIGNOFF FAIL pjc (not signed off): 23 passed; failed: mutants, rtl, structure, crossings, drc, record

The configuration and RTL changed in the working copy while the run went
on, which caused two of the six items, as noted below.

.. list-table::
   :header-rows: 1

   * - Item
     - Cause
     - Fix
   * - structure: unread input ``htrans[0]``
     - AHB-Lite's transfer-type bit 0 only separates BUSY from IDLE and SEQ
       from NONSEQ, which get the same response here
     - listed under ``[[allow]]`` with that reason
   * - crossings: 159 unlisted in ``func``, 136 in ``capture``
     - no ``[[crossing]]`` entries yet; the search also found a timing path
       from ``rst_n`` to every core local reset register in ``func``,
       because synthesis had merged the test-mode reset selection with the
       synchronizer and rebuilt it from the rule that the synchronizer output
       is low while ``rst_n`` is low (an OA222 with ``rst_n`` on a redundant
       term)
     - handshake synchronizers, qualified request and response words, and
       the reset chains listed; the reset selection is a module of its own
       (``pjc_reset_select``) that synthesis keeps whole
   * - rtl: elaboration failed
     - ``pjc_reset_select`` was added to the RTL during the run, after the
       file list had been read
     - none needed; the next run reads a consistent tree
   * - mutants: ``fabric_reset`` failed on the RTL as Yosys reads it
     - the bench was being changed during the run
     - the bench is checked again in the next run
   * - drc: V0.M1.AUX.3, 3 markers in 38 of 190 windows
     - router M1 patches beside cell pins, where the cell's V0 then lies
       under M1 of another width
     - signals are routed on M2 to M7, and reach the M1 pins through vias
   * - record
     - no ``runs/signoff.csv`` yet
     - the next whole run is made with ``--record``

Timing passed in all three modes at SS and FF with sign-off's own
extraction: setup +15.5 ps and hold +8.2 ps, within 0.2 ps of the flow's
own final figures. Static IR drop, LVS, routing, the grid, gate-level
simulation and coverage passed. The power figure of the sign-off run
(53.4 mW) comes from the whole bench run at the TT corner, SRAMs included
as estimates; the project's own power check measures standard-cell power
over the case window only.
