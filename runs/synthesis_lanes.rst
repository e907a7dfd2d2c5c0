First full-size synthesis and the lane count
============================================

The first synthesis of the complete RTL (commit ec173aa, every unit, all 13
SRAM macros) ran at the planned four lanes with the project's synthesis script
and the functional SDC, at the slow corner. The same RTL was then synthesized
at two and three lanes, with only ``LANES`` changed in the package.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Logic cells (no buffers)
     - Standard-cell area (mm2)
     - Estimated slack at 6.25 ns
   * - 4
     - 246,574
     - 32,906
     - 235,080
     - 3.604
     - 0.04 ns
   * - 3
     - 214,128
     - 30,197
     - 204,320
     - 3.207
     - 0.16 ns
   * - 2
     - 182,835
     - 27,386
     - 174,207
     - 2.779
     - 0.14 ns

Each lane costs about 31,700 cells (1,370 registers), and the rest of the
engine about 119,000. The requirements estimate about 105,000 placed cells at
four lanes, with a lane near 17,000 cells. The lane is larger because each
one holds eleven products of 24 x 17 to 24 x 19 bits (nine for the
reprojection, two for the division by the denominator), each split over two
stages, and an exact pipelined reciprocal. The rest is larger mainly through
the three grid bands of 1,536 flops each, the 32-entry output queue and the
three rectified-row buffers.

``LANES`` is set to 2, the value nearest to 105,000 cells. The count is still
off: 182,835 synthesized cells before scan, clock tree and repair, about 1.7
times the estimate. No function was cut to reach it. At two lanes the
workload run measures 32 core cycles per row, 2,442 profiles of 2,048 rows
per second at 160 MHz (sign-off bench check, ``bench_row_cycles=32``,
``bench_profiles_per_s=2442``).
