Run 20: power of release 1.2 by unit and cell class
====================================================

Release 1.2 was rebuilt from commit 0e2edd3 (``make release``: release 1.1's layout from its own sources, then the metal change) and its power was taken by sign-off's power check alone (``signoff run signoff/tph.toml --only power``, 3 min). The check read 81.137 mW at TT on the peak window, the figure of runs 18 and 19, so the rebuilt layout is the released one.

.. code-block:: text

   figures power_mw 81.137, internal_power_mw 24.782, switching_power_mw 21.288, leakage_power_mw 0.067,
           clock_power_mw 11.189, sequential_power_mw 14.963, combinational_power_mw 18.628, macro_power_mw 36.358
   standard cells 44.780 mW
   class                    cells  internal switching   leakage     total  share
   flip-flops               12710    12.482     2.445     0.037    14.963  33.4%
   clock tree and gates      3196     6.545     4.629     0.015    11.189  25.0%
   payload datapath         24580     2.748     7.489     0.007    10.244  22.9%
   control                  19246     2.613     5.040     0.008     7.662  17.1%
   hold buffers              6013     0.393     0.326     0.000     0.719   1.6%
   spares                     672     0.001     0.003     0.000     0.004   0.0%

The standard cells draw 44.78 mW, not the 46.1 mW that the SRAM estimates alone would leave, because the check's macro power also holds the switching of the macros' output nets (36.36 mW against 35 mW). The goal of release 2.0, ``cell_power_mw`` at most 41.5 mW, is 7.3% below this figure. ``runs/20_power_breakdown.tsv`` holds the table by unit and class, written by ``flow/power_breakdown.py``.

The clock class draws the same 11.19 mW as the check's own clock group, and the flip-flops the same 14.96 mW as its sequential group. On the placed and clock-built database of the same layout, 2,113 of the 3,196 clock cells stand below the 538 functional gate copies: a ``BUFx12`` root and two ``BUFx12`` branches for every gated net, and 499 dummy loads. With every gate enable held high, OpenSTA at TT with placement parasitics read 20.7 mW in the clock network of that tree. After global routing, 4,433 of the 6,013 hold buffers fed scan inputs, 1,187 fed logic and 393 data inputs.

The causes and the changes taken for release 2.0 are in Specification, Power. Not checked here: the per-instance table was read only for the 1.2 layout, and the comparison figures with every gate open are OpenSTA estimates with placement parasitics, not sign-off figures.
