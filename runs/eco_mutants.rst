ECO review mutants
==================

The ECO plan review (*Design review*, section ECO plan review) named two mutants
of the overrun logic that ``test=overrun`` must catch, in rows E3 and E4. Both sit in the
ECO revision's ``ring_write.sv``. We built each one by hand into a scratch copy of the ECO
source (base ``rtl/``, ``tb/`` and ``model/`` with ``eco/rtl.patch`` and then
``eco/bench.patch``, identical to ``build/eco/source`` at commit 9a04243) and ran
``test=overrun`` on it, and once on the unmutated copy. Both mutants were caught.

Mutants
-------

Line numbers are those of the patched ``ring_write.sv``.

.. list-table::
   :header-rows: 1
   :widths: 8 22 40 30

   * - Row
     - Place
     - Change
     - Result
   * - E3
     - lines 68 and 69, lost-block count
     - The ``else if (capture_start) lost_blocks <= 8'd0;`` branch is deleted, so the count
       is cleared only when a block opens with room.
     - caught, 8 errors, ``BENCH FAIL``
   * - E4
     - line 232, ``ring_room`` register
     - ``occupied < 4'd8`` becomes ``occupied <= 4'd8``, so room is given while all eight
       slots are occupied and one more block opens before the first drop.
     - caught, 9 errors, ``BENCH FAIL``
   * - none
     - unmutated ECO source
     - none
     - 0 errors, ``BENCH PASS``

How the runs were made
----------------------

Each bench was built with the Verilator 5.046 command lines that sign-off's bench step used
for the ECO revision (the same options, ``-DFUNCTIONAL``, the same SRAM models and file
order), pointed at the scratch sources and without sign-off's own probe file, then compiled
with ``make -j 8`` at ``-O1``. Every run was
``bench +verilator+seed+1 +test=overrun +period_ns=7.272``, pinned to cores 0 to 7. The
two mutant builds ran side by side on cores 0 to 3 and 4 to 7 with four jobs each. Note that
the bench exits with status 0 after ``BENCH FAIL`` as well, so the verdict was read from its
last line.

E3
--

Without the clear at ``capture_start``, a capture that begins with its first written block
as its first opened block carries the previous capture's count into that block's spare byte.
The named case, the ARM after a capture ended by STOP in a dropped block (capture 9), fails
with spare byte 2 where 0 is expected. Windows 1 and 2 and the STOP capture itself fail the
same way, with the trailing drops of the capture before them::

   [220281000] ERROR packet 0 (block 0): spare byte 3 after 0 lost blocks
   [462225000] ERROR packet 0 (block 0): spare byte 7 after 0 lost blocks
   [475753000] ERROR packet 0 (block 0): spare byte 2 after 0 lost blocks
   [475753000] ERROR packet 0 (block 0) word 0 is 02000147, expected 00000147

Window 0 passes because the capture before it dropped nothing, and windows 3 and 4 pass
because their blocks before the kept ones open with room and clear the count.

E4
--

With room one slot late, every silent-host case writes one block more before its first gap.
The named check, first gap exactly after block ``9 - K`` for windows 0 to 4, fails in all
five windows, and the STOP and saturation cases fail too::

   [169009000] ERROR window 0: first gap before packet 9, expected 8
   [441257000] ERROR window 4: first gap before packet 9, expected 8
   [476809000] ERROR STOP in a dropped block: 9 blocks, expected 8
   [992281000] ERROR saturation: first gap before packet 9, expected 8

Each window delivered 15 blocks against 14 in the unmutated run.

Not run
-------

Only ``test=overrun`` was run, with seed 1. The other eleven tests were not run on either
mutant, and neither mutant was run through sign-off's mutant step. The scratch copy and its
builds are not kept in the repository, and the table above gives both changes exactly.
