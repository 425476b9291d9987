=========================
Maipo-MFC Specification
=========================

.. ---------------------------------------------------------------------------
.. specification.rst  design specification of Maipo-MFC
.. ---------------------------------------------------------------------------

4 Hash
======

4.1 Output groups
-----------------

The hash of a subtable is a fixed linear map over GF(2) from the 384-bit
masked key to five output groups. Each group covers only the field groups up
to its probe stage, so all groups are computed at once. The groups are
listed in the following table in the order in which the matrix is drawn.

===== =========== ======= ================= ====
Group Name        Width   Key bits covered  Taps
===== =========== ======= ================= ====
0     meta index  8       0 to 31           3
1     L2 index    13      0 to 159          3
2     L3 index    13      0 to 319          3
3     bucket      8       0 to 383          3
4     signature   32      0 to 383          3
===== =========== ======= ================= ====

Output bit j of a group is the XOR of the masked key bits i whose column has
a 1 in row j. Every column of a group has exactly three ones, so each key
bit feeds three outputs of each group that covers it. The same matrix
serves every subtable of every partition.

4.2 Drawing the matrix
----------------------

The matrix is drawn from a 32-bit xorshift generator with the state
``0x2545F491`` at the start. One step computes::

    x = x ^ (x << 13)    (32 bits)
    x = x ^ (x >> 17)
    x = x ^ (x << 5)     (32 bits)

and yields the new x. Groups are drawn in order 0 to 4, and within a group
the columns in order of key bit i from 0. For each column, steps are taken
until three different rows are found: each step yields row ``x mod width``,
which is kept unless the column already has it. The generator is not
restarted between columns or groups.

4.3 Signature zero
------------------

A signature of zero marks an empty slot, so a computed signature of zero is
replaced by ``0x8000_0001``.

4.4 Indices
-----------

The meta index selects one of the 256 bits of the metadata filter. The L2
and L3 indices select word ``index[12:6]`` of the 128-word filter macro and
bit ``index[5:0]`` of that word. The bucket selects one of 256 addresses of
the bucket pair. Slots 0 and 1 lie in bank 0 (bits 31:0 and 63:32) and
slots 2 and 3 in bank 1.
