======================================
023 Crosstalk Fixes at Their Causes
======================================

.. ---------------------------------------------------------------------------
.. 023-crosstalk-fixes.rst  repairs, drive floor and spacing against crosstalk
.. ---------------------------------------------------------------------------

Release 1.2 fails the crosstalk screen at both levels (run record 019), and
the cause table of run record 020 puts nearly every failure on long wires
from weak drivers, the top's key broadcast and the top's input wires.
Runs 89 to 103 try fixes at those causes, each level on 4 threads from the
synthesized netlists and, for the top, the partition views of a run named
in the table. Each run that was screened went through the sign-off
command's slack check alone (``--only slack``) on a scratch configuration
pointed at its build, for the extraction that the screen reads. The
partition port cells of run record 021 are not in these runs.

1 Repairs With the Crosstalk Terms
==================================

Run 89 turns on the repairs that time with the router's crosstalk terms
(run record 017, section 4) in the route stages of both levels. On the
partition every path then meets setup and hold with the terms on, for
1,720 hold buffers against 506 in release 1.2. At the top only the input
port paths miss (``ins_key`` setup, ``lkp_key`` hold at FF), for 2,656
hold buffers against 681.

Padding on the terms with the routed margin pays for crosstalk twice, once
in the estimate and again in the margin that stands for sign-off's
extraction. From run 91 the routed repair pads first to 4 ps (2 ps in
runs 91 to 99) with the terms on and then to the routed margin on
sign-off's own timing, and from run 93 the placed hold repair times on
sign-off's tables alone, since padding on estimated wires stays in the
layout. The partition's hold buffers fell from 1,720 to 1,207, and rose to 1,335 with the 4 ps margin.

2 Drive Floor
=============

Run 91 adds the drive floor of specification section 8.4 after the setup
repair on the global routes: 7.5 kOhm at SS on every net whose pins span
more than 30 um or whose load exceeds 10 fF. The limits were chosen on the
release 1.2 tables. A floor of 4.6 kOhm (the x3 cells) would have touched
2,316 partition nets and buffered every NOR2, AO32 and OA332 driver among
them, at about 1,900 cells for the block, while 7.5 kOhm touches 541 and
resizes most. The floor moved the partition's worst setup with the terms
from +5.6 to +17.4 ps and its nets over the bound at SS from 1,772 to
1,617. It does not clear the bound: a stronger driver sharpens the edge
that its net throws at its neighbours as much as it restores its own, and
a model of the release 1.2 partition with every driver taken to 4 kOhm
still left 998 nets over the bound. At the top the scan flops first got a
buffer, because the top bars ``SDF*`` from new use, and from run 94 a
dont-use pattern that names the present cell no longer bars a stronger
size of it.

3 Spacing
=========

Run 94 gives double spacing to every net into a partition's ``cmd_*`` pin
and its buffer chain back to the broadcast register (2,520 nets). The key
broadcast's nets over the bound at SS fell from 624 (run 90) to 2, and the
route stayed clean. In later runs the ECO's hold cells, which take no rule,
brought the class back to between 170 and 280.

Runs 95 to 101 space the ``ins_*`` and ``apb_*`` inputs as well, from the
pin through the port cell to the repeater, at twice and four times the
layers' spacing, and runs 95, 96 and 98 also hold the lookup and result
registers in the bands of run record 022. With the bands the top's spine
did not route (shorts in the ECO of runs 95 and 96, 14 violations in the
detailed route of run 98). Without them the spacing routed (runs 97, 99),
but the stage of each install input's M7 wire still took 220 ps with the
terms on against 96 ps without, at twice as at four times the spacing, so
the coupling to the neighbouring bits is not what the terms count there.
Run 101 failed its ECO route with the spacing, and it was taken out.

4 Results
=========

The screen's figures of the screened runs follow, worst slack with the
terms on (without them in brackets), ps.

========= ========== ================ ============== =============== ===========
Run       Level      SS setup         FF hold        nets over bound hold
                                                     SS / FF         buffers
========= ========== ================ ============== =============== ===========
79 (1.2)  partition  -121.2 (+62.0)   -33.4 (+6.9)   1,462 / 989     506
89        partition  +5.6 (+73.6)     +6.0 (+13.1)   1,772 / 1,238   1,720
91        partition  +17.4 (+79.1)    +1.1 (+7.0)    1,617 / 1,147   1,386
93        partition  +10.4 (+67.0)    -0.6 (+7.0)    1,739 / 1,204   1,207
100       partition  +10.7 (+66.9)    -0.4 (+7.7)    1,767 / 1,231   1,335
80 (1.2)  top        -257.5 (+59.8)   -50.4 (+7.7)   2,915 / 2,424   681
90        top        -32.7 (+76.8)    -19.1 (+14.9)  2,080 / 1,730   2,656
94        top        -21.0 (+72.4)    -17.3 (+15.0)  1,164 / 976     3,515
97        top        -30.7 (+42.5)    -5.9 (+14.3)   1,470 / 1,133   n/a
99        top        -24.1 (+78.1)    -19.5 (+14.8)  1,309 / 1,076   3,795
102       top        -32.8 (+71.7)    +1.6 (+11.8)   1,224 / 991     3,457
========= ========== ================ ============== =============== ===========

In run 102 (SLVT north port cells, broadcast spacing, no input spacing)
every path of the top meets hold with the terms on, and seven ``ins_key``
inputs miss setup by up to 32.8 ps, each on the M7 wire from its port
cell over a partition to its repeater. The partition of run 100 misses
hold by 0.4 ps at one end (``cfg_wdata[14]`` into ``u_cfg.access_data``),
an input path that the port cells of run record 021 rebuild.

5 Not Done
==========

No run clears the glitch bound. The cause table gives weak drivers on
long wires as the cause of nearly every net over it, and the drive floor
shows that a stronger driver alone does not clear a bus whose neighbours
are as strong. Spacing cleared the key broadcast while its nets kept their
rule, and would be needed on most long nets of both levels. Shielding was
not tried, since the router has no command for it. The copy of the
broadcast registers for each pair of partitions was weighed and not made:
the broadcast is the one class that spacing clears, and the copy changes
the frozen RTL. The install inputs' M7 wires over the partitions need a
register at the north edge, for which the north strip has no room (run
record 022). Runs 92, 95, 96, 98, 101 and 103 were not screened (their
ECO or detailed route failed, or a later run replaced them), and none of
the runs was taken through the whole sign-off command.
