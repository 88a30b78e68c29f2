A1 change of releases 1.0 to 1.4
================================

The metal-only change that the ``plu_a1`` layout of release 1.0 and the ``plu_compact_a1`` layout of release 1.3 were cut with, kept as it was released. Its register slave read STATUS.WRITE_FORCED before the edge at which a clear takes effect, so a STATUS read in the data phase of a clear returned the bit as it stood before it.

.. list-table::
   :header-rows: 1

   * - file
     - what it is
     - where it ran
   * - ``a1_rtl.patch``
     - the A1 RTL patch
     - ``eco/a1_rtl.patch``
   * - ``a1_delta.sv``
     - the write-forced status logic bound onto spare cells
     - ``flow/a1_delta.sv``
   * - ``plu_compact_a1_mapping.txt``
     - the derivative's binding of the A1 logic to spare cells
     - ``flow/plu_compact_a1_mapping.txt``

No target, build or CI step reads this folder. The files run at commit 005380d (release 1.4), from the paths in the last column, with ``make signoff`` there.
