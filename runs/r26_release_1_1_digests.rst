R26: release 1.1 built again, for revision B's digests
=====================================================

Release 1.1's byte-for-byte comparison held revision A's databases only. Before
the 900 MHz grade changed any shared script, R26 built release 1.1's databases
once more at commit ``d35badc`` in a fresh clone, with ``build/`` linked to an
empty cache folder, by

::

    make -j2 NUM_THREADS=8 build/itp_bank_b/final.odb build/musette_itp_b/final.odb \
      build/itp_bank/views/itp_bank_fast.lib build/musette_itp/final.odb

from 20:06 to 21:22 (1 h 16 min), without a stop. The grade's first bank and
top runs (R27) ran beside it from 20:25 on, so its stages took longer than they
would alone (A top route 1,089 s against R25's 814 s). No sign-off ran.

Digests
-------

Every database came out as the same build from an empty folder gave before,
A's five as in R19 and R25:

::

    d907d22e51d68e3a1ecb02ebbd51a348  build/itp_bank/final.odb
    6b8d59bd3ef428a3b27eae025a594880  build/itp_bank/final.def
    143cba919f0ee6a16b16c99ca91b484c  build/itp_bank/views/itp_bank_fast.lib
    708eddfeb4f4b9d60cd178fef47500ae  build/musette_itp/final.odb
    f6016ea525bef409bc44c78ff74d08f6  build/musette_itp/final.def
    2529302f949ce723bed4ba2751fd4e9c  build/itp_bank_b/final.odb
    a9e95ffa5192d20a18633a86e1ce7893  build/musette_itp_b/final.odb

These lines are ``runs/release_1.1.md5``, which ``make signoff`` checks with
``md5sum -c`` as the verdict ``release-1.1``. B's two match the digests that a
``make release`` of ``d35badc`` from an empty build folder gave elsewhere, so
there was nothing to trace.

Memory
------

.. list-table::
   :header-rows: 1

   * - Session
     - Peak
     - Wall
   * - A top route
     - 17.28 GB
     - 1,089 s
   * - B bank ECO
     - 10.55 GB
     - 494 s
   * - B bank cleared
     - 10.07 GB
     - 610 s
   * - A bank route
     - 9.87 GB
     - 716 s
   * - B top ECO
     - 8.71 GB
     - 391 s
   * - B top cleared
     - 8.63 GB
     - 807 s

The machine's total, sampled every 30 s, peaked at 36.4 GB with the grade's
runs beside the build.

Not run
-------

R26 ran no sign-off, own check or hand-off; R25 signed these databases off.
