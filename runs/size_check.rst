Synthesized size check
======================

The locked limit gives ``cells = 210000``, which its own comment calls twice
the planned 105,000 placed cells. Sign-off's size bar is 1.5 times that
setting, 315,000 cells, so it would not notice a design of twice the planned
size. The row ``size_limit`` in ``signoff/pending`` records this, and
``make check_size`` holds the synthesized netlist to 1.5 times 105,000 cells.

.. list-table::
   :header-rows: 1

   * - Input
     - Output
     - Exit
   * - ``build/synth/tce.counts`` at commit 3d4f8a2 (two lanes, inferred clock gates)
     - ``size: 149789 synthesized cells, limit 157500``
     - 0
   * - ``tests/cases/size_over.counts`` (160,000 cells)
     - ``size: 160000 synthesized cells, limit 157500``
     - 2
   * - a counts file without a ``cells`` row
     - ``size: no cell count in ...``
     - 2

Removal
-------

The check was removed after the fifth whole sign-off run. It repeated
the sign-off command's own size check with another bar, and the locked cell
count is a ceiling against gross growth, set at twice the estimate because
synthesis settings alone move the count by about half. It does not state the
planned size, so the ``size_limit`` row was no miss. The specification's
section on size now gives the measured count against the estimate.
