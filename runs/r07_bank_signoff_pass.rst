.. ============================================================================
.. r07_bank_signoff_pass.rst
.. Bank sign-off after the stack gap, feed and slew fixes
.. ============================================================================

=================================
r07 Bank sign-off after r06 fixes
=================================

Three changes answer the failures of r06, and one answers a miss that the
constraints hid. The flow was run from synthesis to GDS (``make bank-final``,
flow at commit 5d9b768) and ``signoff run signoff/stlb_bank.toml --record``
gave SIGNOFF PASS with 27 checks passing in 10.6 minutes.

- The SRAMs of a column stand 2.16 um apart. Detailed routing then ended
  with no marker, against 12 M4 spacing markers in r06.
- The top's M7 straps over the bank alternate every 6.4 um. The west SRAM
  column now has a VDD feed over it, and the drop on VDD fell from 19.1 mV
  to 3.4 mV.
- The bank's outputs are held to leave within 250 ps of the mean clock
  arrival (specification section 13.3). The SDC had allowed about 376 ps.
- An intermediate run (r07a, before the last two changes) failed only the
  electrical check: five pins at SS over the 320 ps slew limit, worst
  333 ps, on two wide decode nets of the PLRU array. Slew repair at global
  route now keeps a 20% margin, and a new stage (``make bank-eco``) extracts
  the routed bank and repairs slew once more. In the final run it found 18
  pins at up to 334 ps on one net at FF, added one buffer and rerouted two
  nets in 27 minutes, after which extraction showed no slew miss.

The following table compares r06 with this run, from the figures of
``signoff run``.

.. list-table:: Bank sign-off figures
   :header-rows: 1

   * - Figure
     - r06
     - r07
   * - Verdict
     - FAIL (routing, ir, record)
     - PASS
   * - Setup slack, SS (ps)
     - +15.7
     - +44.5
   * - Hold slack, FF (ps)
     - +5.3
     - +6.6
   * - Clock latency, mean at SS (ps)
     - 191
     - 195
   * - Clock skew (ps)
     - n/a
     - 46
   * - Router markers
     - 12
     - 0
   * - Static drop, worst rail
     - 2.73% (VDD)
     - 0.52% (VSS)
   * - Power (mW)
     - 60.8
     - 60.7
   * - Placed cells
     - 15,928
     - 15,856
   * - Utilization
     - 56.0%
     - 56.0%

The drop report names its worst points:

.. code-block:: text

   drop/VDD  0.48143 % (at most 1), 3.37 mV at clkbuf_sram_g_way_2_u_tag_ram_u_macro
   drop/VSS  0.51843 % (at most 1), 3.63 mV at g_way[0].u_tag_ram.u_macro

Coverage was 100% of lines and branches, and mutants 29 of 30 over all
modules and 20 of 20 in control logic, with the testbench as it stood
before it was committed with the next RTL change. The bank's DRC ran on 36
of its 169 windows, as the command draws them, and 11,594 markers lay in 14
rules that stock blocks break too and were not judged. Equivalence compared
functional mode only, and one compare point rests on random simulation.
runs/signoff.csv holds the recorded figures.

.. image:: img/r07_bank_final.png
   :width: 60%
