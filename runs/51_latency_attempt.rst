Latency over several buffers, run 51
====================================

Run 48 measured 28 cycles from a frame's last beat to its first used element for frames over several
buffers, against the specification's 11 (design review F10). Run 51 is a trial repair of that figure on
the RTL of commit 3d4cd21, kept on a side branch. It is not part of release 1.1, and the release's figure
stays 28.

Cause
-----

A cycle trace of the ``latency`` run (a scratch probe bound into the bench, not committed) showed three
serial steps. Each further buffer of a frame cost a descriptor look-up of four cycles (request, two-cycle
response, plan). A frame that pushed two elements at its commit was released only once its element queue
had drained into the pool, two cycles later. The coalescer read the released list's head element early,
but started the walk of the rest only in the cycle after the update had created the job.

Trial
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Units
     - Change
     - Figure
   * - 1
     - ``rxp_packer``
     - A frame is released in its commit cycle. The pool serves a read only in a cycle without an element
       write, so every element pushed up to the commit is in the pool before it is read.
     - 26
   * - 2
     - ``rxp_desc_cache``, ``rxp_packer``
     - The look-up of a frame's first buffer also returns the up to three descriptors cached behind it, and
       the packer plans each later buffer from them, so it takes one buffer a cycle.
     - 20
   * - 3
     - ``rxp_coalesce``
     - In the update, the element after a speculatively read head is read from the head's own read data and
       starts the walk.
     - 19

The trial passed the bench (16 of 16, throughput figures unchanged), coverage (99.6% of lines, 99.2% of
branches) and the mutant check (29 of 30 and 19 of 20, with run 48's two survivors), and ``make
xcheck-rtl``. It was neither synthesized nor laid out.

Cycles from the last beat to the first used element, over eight seeds of the ``latency`` run (scratch probe):

.. list-table::
   :header-rows: 1

   * - Buffers
     - Frames
     - Release 1.1, mean and worst
     - Trial, mean and worst
     - Trial, frames over 11
   * - 1
     - 1,408
     - 9.6, 11
     - 9.6, 11
     - 0
   * - 2
     - 80
     - 12.4, 17
     - 11.5, 15
     - 28
   * - 3
     - 48
     - 13.2, 16
     - 12.5, 16
     - 36
   * - 4
     - 80
     - 26.4, 28
     - 17.4, 19
     - 80

Why it was not taken
--------------------

The trial still misses 11 for every frame over four buffers, and it adds about 930 flip-flops, with every
output bit of the three descriptor SRAMs driving four slot selects instead of one. Revision A's layout of
the release RTL was at that time missing setup after its tree by about 50 ps (run 50), so a change that
loads the SRAM outputs and misses the target anyway was left out.

What is left is not a look-up. A 52-byte frame over four 16-byte buffers enters the packer 2 cycles after
its last beat, takes its later buffers in the next 4 cycles and commits 2 cycles after the last take. From
the commit the coalescer needs 9 cycles for four elements: the pool is written and read one element a cycle
through one port, the counter pipeline creates the job three stages after the release, and the first
used-ring line closes only after the fourth element is read. Meeting 11 needs the elements passed from the
packer to the line builder outside the pool, several a cycle. Frames of 500 to 4,000 bytes over two or three
buffers take 10 to 16 cycles and are held by their own data, since each change of buffer costs one DMA line
more than the frame's beats.
