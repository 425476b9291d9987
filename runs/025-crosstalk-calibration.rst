====================================
025 Crosstalk Screen Calibration
====================================

.. ---------------------------------------------------------------------------
.. 025-crosstalk-calibration.rst  screen estimates against circuit simulation
.. ---------------------------------------------------------------------------

The crosstalk screen's glitch estimate and the router's crosstalk delay
(specification, section 8.4) were compared with circuit simulation on the
routed layouts of release 1.2 (runs 79 and 80), their sign-off extraction
and the net and endpoint tables of their screen run (run record 019).
``make crosstalk-calibrate`` builds and runs the decks by the rules of
section 8.4.1 and took 13 minutes on 4 threads for both levels, and ``make
crosstalk-calibrate-bad`` 37 seconds. No layout was rebuilt, so the record
adds no run.

1 Glitch
========

The estimate as release 1.2 had it, with the driver's resistance alone
holding the net, fell below simulation on 20 of the 127 cases, all on nets
whose wire from the driver to the couplings holds as much resistance as
the driver or more (Maipo-MFC Design Review, section 4.4, C6). The two
that set the correction are the partition's ``scan_en`` (3.4 kohm of wire
behind the 1.56 kohm port cell at FF) and the top's clock root net (2.45
kohm behind 0.62 kohm). The first line is the bad case's, which judges by
the old estimate::

  crosstalk_spice: FAIL mfc_partition FF scan enable scan_en: simulated 203 mV at rebuffer497:A, estimate 176 mV (screen 208 mV, driver only 176 mV)
  crosstalk_spice: PASS mfc_top FF clock clknet_0_clk: simulated 93 mV at clkbuf_1_0_0_clk:A, estimate 103 mV (screen 103 mV, driver only 61 mV)

The driver-only figure is exact for a lumped net held by a linear driver,
where the coupled charge drains through the driver's resistance R. On a
routed net the charge of a coupling at node k must first cross the wire
between that node and the driver, so it drains through R + W(k), where
W(k) is the least wire resistance of the extraction from the driver pin to
the node. The estimate now takes tau(k) = (R + W(k)) x C for each coupling
capacitor. It reduces to the old figure on a net without wire resistance,
stays under the net's coupling share, and rises most on long nets of strong
drivers. It bounds all 127 cases. The closest are the partition's
``scan_en`` at FF (203 of 208 mV), its clock net ``clknet_2_0__f_clk`` at FF
(104 of 107 mV) and the top's ``clknet_0_clk`` at FF (93 of 103 mV). The
median case reaches 0.67 of the estimate and the lowest 0.28, on the
partition's ``rst_n`` (7 of 23 mV). The estimate was lowered nowhere, as no
term was found that lowers the nets far under it and keeps the long ones
bounded.

Simulation confirms most of the screen's misses. In 74 of the 127 cases a
receiver pin sees more than the bound (189 mV at SS, 231 mV at FF), up to
398 mV, and 25 cases that the estimate puts over the bound stay under it in
simulation. The cases are listed in the following table, by level, corner
and class, with the estimate of release 1.2 (driver only), the corrected
estimate, the largest simulated peak over both held levels at the driver
and every receiver pin, and the bound less the largest receiver peak. A
case is picked by the corrected estimate (screen), the driver-only one
(driver) or the rise that the wire gives (wire), as section 8.4.1 gives.

=========  ======  =============  ======================  ==============  ==================  ==============  ===========  ============  ==================
Level      Corner  Class          Net                     Picked by       Wire / driver kohm  Driver only mV  Estimate mV  Simulated mV  Receiver margin mV
=========  ======  =============  ======================  ==============  ==================  ==============  ===========  ============  ==================
partition  SS      key broadcast  ``_05589_``             driver, screen  1.7 / 3.6           288             306          194           -5
partition  SS      key broadcast  ``_05288_``             driver, screen  1.7 / 4.0           280             295          178           +10
partition  SS      key broadcast  ``net1829``             driver, screen  1.4 / 5.8           277             286          171           +18
partition  SS      answer return  ``_01662_``             driver, screen  1.0 / 14.2          284             286          181           +8
partition  SS      answer return  ``_01701_``             driver, screen  0.5 / 14.2          260             263          142           +47
partition  SS      answer return  ``_01690_``             driver, screen  1.0 / 7.2           255             262          134           +54
partition  SS      install        ``_01977_``             driver, screen  1.2 / 7.2           393             400          284           -95
partition  SS      install        ``_02649_``             driver, screen  0.8 / 14.2          374             375          290           -102
partition  SS      install        ``_01970_``             driver, screen  1.7 / 7.2           361             371          273           -84
partition  SS      configuration  ``cfg_addr[5]``         driver, screen  0.9 / 3.6           268             286          170           +19
partition  SS      configuration  ``net26``               driver, screen  0.8 / 21.4          278             279          160           +29
partition  SS      configuration  ``net956``              screen          2.4 / 7.1           267             275          183           +6
partition  SS      configuration  ``net40``               driver          0.8 / 21.4          273             274          186           +3
partition  SS      clock          ``clknet_leaf_22_clk``  driver, screen  0.7 / 1.3           119             135          104           +85
partition  SS      clock          ``clknet_3_1__f_clk``   screen          1.6 / 1.3           74              97           59            +130
partition  SS      clock          ``clknet_leaf_56_clk``  driver, screen  0.4 / 3.6           86              92           32            +157
partition  SS      clock          ``clknet_leaf_39_clk``  driver          0.5 / 1.9           80              90           40            +148
partition  SS      reset          ``net443``              driver, screen  0.6 / 7.1           87              90           37            +152
partition  SS      reset          ``rst_n``               driver, screen  0.1 / 3.6           22              23           6             +182
partition  SS      reset          ``net3673``             driver, screen  0.1 / 21.5          3               3            1             +188
partition  SS      scan enable    ``scan_en``             driver, screen  3.4 / 3.6           155             169          138           +51
partition  SS      scan enable    ``net775``              driver, screen  0.9 / 1.9           161             167          133           +56
partition  SS      scan enable    ``net513``              driver, screen  1.7 / 4.8           159             163          115           +74
partition  SS      other          ``_19836_``             driver, screen  0.6 / 14.2          373             376          241           -52
partition  SS      other          ``_19862_``             driver, screen  0.6 / 14.2          341             344          215           -26
partition  SS      other          ``_19840_``             driver, screen  0.7 / 14.2          332             335          197           -8
partition  SS      other          ``_05775_``             wire            1.3 / 0.5           171             291          225           -36
partition  SS      other          ``_06015_``             wire            1.4 / 0.5           126             250          190           -1
partition  SS      other          ``_05802_``             wire            1.2 / 0.5           121             243          196           -7
partition  FF      key broadcast  ``_05589_``             driver, screen  1.7 / 1.6           321             368          255           -24
partition  FF      key broadcast  ``_05288_``             driver, screen  1.7 / 1.9           324             358          235           -4
partition  FF      key broadcast  ``net1717``             screen          2.0 / 1.8           292             345          262           -31
partition  FF      key broadcast  ``net1829``             driver          1.4 / 2.7           319             341          211           +20
partition  FF      answer return  ``_01662_``             driver, screen  1.0 / 6.0           324             331          211           +20
partition  FF      answer return  ``_01690_``             driver, screen  1.0 / 3.0           287             307          159           +72
partition  FF      answer return  ``_01701_``             driver, screen  0.5 / 6.0           289             296          155           +76
partition  FF      install        ``_01977_``             driver, screen  1.2 / 3.0           436             459          308           -77
partition  FF      install        ``_01970_``             screen          1.7 / 3.0           403             432          314           -84
partition  FF      install        ``net437``              driver, screen  0.9 / 8.9           422             426          292           -61
partition  FF      install        ``_02649_``             driver          0.8 / 6.0           421             426          303           -72
partition  FF      configuration  ``cfg_addr[5]``         driver, screen  0.9 / 1.6           308             356          253           -22
partition  FF      configuration  ``net26``               driver, screen  0.8 / 8.9           318             323          175           +56
partition  FF      configuration  ``net956``              screen          2.4 / 3.0           300             322          226           +5
partition  FF      configuration  ``net40``               driver          0.8 / 8.9           313             317          201           +30
partition  FF      clock          ``clknet_leaf_22_clk``  driver, screen  0.7 / 0.6           100             140          112           +119
partition  FF      clock          ``clknet_3_1__f_clk``   driver, screen  1.6 / 0.6           81              130          81            +150
partition  FF      clock          ``clknet_2_0__f_clk``   screen          2.4 / 0.6           68              107          104           +127
partition  FF      clock          ``clknet_leaf_56_clk``  driver          0.4 / 1.6           88              102          40            +190
partition  FF      reset          ``net443``              driver, screen  0.6 / 3.0           92              100          46            +185
partition  FF      reset          ``rst_n``               driver, screen  0.1 / 1.6           25              26           9             +222
partition  FF      reset          ``net3673``             driver, screen  0.1 / 9.0           3               3            1             +230
partition  FF      scan enable    ``scan_en``             driver, screen  3.4 / 1.6           176             208          203           +28
partition  FF      scan enable    ``net513``              driver, screen  1.7 / 2.0           177             187          152           +78
partition  FF      scan enable    ``net775``              driver, screen  0.9 / 0.8           170             186          148           +83
partition  FF      other          ``_19836_``             driver, screen  0.6 / 5.9           424             433          258           -27
partition  FF      other          ``_19862_``             driver, screen  0.6 / 5.9           388             396          236           -5
partition  FF      other          ``_12157_``             driver, screen  1.0 / 5.3           380             392          219           +12
partition  FF      other          ``_06039_``             wire            1.9 / 0.5           167             320          256           -25
partition  FF      other          ``_06015_``             wire            1.4 / 0.5           158             314          239           -8
partition  FF      other          ``_06076_``             wire            1.8 / 0.5           143             293          240           -9
top        SS      key broadcast  ``_03675_``             driver, screen  0.8 / 14.2          407             410          298           -108
top        SS      key broadcast  ``_03625_``             driver, screen  0.9 / 14.2          358             362          220           -31
top        SS      key broadcast  ``_03755_``             driver, screen  0.8 / 14.2          353             357          256           -67
top        SS      answer return  ``net1384``             driver, screen  0.8 / 14.2          341             345          238           -49
top        SS      answer return  ``net1382``             driver, screen  1.0 / 14.2          335             338          213           -24
top        SS      answer return  ``_02721_``             screen          1.6 / 7.8           321             335          234           -45
top        SS      answer return  ``net1380``             driver          0.7 / 14.2          331             334          202           -12
top        SS      install        ``net416_strip``        driver, screen  2.3 / 3.9           400             438          349           -160
top        SS      install        ``net156_strip``        driver, screen  1.9 / 3.9           402             435          321           -132
top        SS      install        ``net387_strip``        screen          2.4 / 3.9           392             433          318           -129
top        SS      install        ``net216_strip``        driver          1.8 / 3.9           395             430          314           -125
top        SS      install        ``net930``              wire            1.8 / 0.8           192             332          239           -50
top        SS      install        ``net936``              wire            1.9 / 0.7           171             314          197           -8
top        SS      configuration  ``net9_strip``          driver, screen  2.6 / 3.9           447             464          294           -105
top        SS      configuration  ``net7490``             screen          2.7 / 1.5           369             432          263           -74
top        SS      configuration  ``net7491``             screen          2.7 / 1.3           302             423          320           -131
top        SS      configuration  ``net7_strip``          driver          1.7 / 3.9           394             421          272           -83
top        SS      configuration  ``net33_strip``         driver          1.8 / 3.9           386             414          279           -90
top        SS      configuration  ``net891``              wire            2.0 / 0.9           237             386          295           -106
top        SS      clock          ``clknet_9_0__f_clk``   driver, screen  1.2 / 1.3           65              83           46            +143
top        SS      clock          ``clknet_0_clk``        screen          2.5 / 1.3           53              78           64            +125
top        SS      clock          ``clknet_5_3_0_clk``    driver, screen  0.9 / 1.3           53              72           46            +143
top        SS      clock          ``clknet_leaf_7_clk``   driver          0.4 / 3.6           60              64           21            +168
top        SS      reset          ``net3352``             driver, screen  0.9 / 7.1           278             287          184           +5
top        SS      reset          ``net46_strip``         driver, screen  1.8 / 3.9           220             246          182           +7
top        SS      reset          ``net3666``             driver, screen  2.0 / 3.6           212             234          150           +39
top        SS      scan enable    ``net3446``             driver, screen  2.3 / 4.8           277             294          230           -41
top        SS      scan enable    ``net5394``             driver, screen  1.3 / 14.2          275             278          203           -14
top        SS      scan enable    ``net5709``             driver, screen  1.8 / 4.8           250             275          191           -2
top        SS      other          ``net5795``             screen          1.7 / 1.5           312             391          299           -110
top        SS      other          ``net7063``             driver, screen  1.4 / 14.2          376             386          272           -83
top        SS      other          ``net4637``             driver, screen  1.1 / 7.1           368             377          274           -85
top        SS      other          ``net7109``             driver          0.6 / 14.2          362             366          237           -48
top        FF      key broadcast  ``_03675_``             driver, screen  0.8 / 5.9           474             482          327           -96
top        FF      key broadcast  ``_03625_``             driver, screen  0.9 / 5.9           414             426          228           +3
top        FF      key broadcast  ``_03481_``             driver, screen  0.7 / 5.9           406             418          242           -11
top        FF      answer return  ``_02721_``             screen          1.6 / 3.4           370             405          276           -45
top        FF      answer return  ``net1384``             driver, screen  0.8 / 5.9           387             398          258           -27
top        FF      answer return  ``_02728_``             screen          1.8 / 3.4           353             391          292           -61
top        FF      answer return  ``net1382``             driver          1.0 / 5.9           378             388          221           +10
top        FF      answer return  ``net1380``             driver          0.7 / 5.9           377             388          202           +29
top        FF      install        ``net198_strip``        driver, screen  3.8 / 1.8           497             592          360           -128
top        FF      install        ``net172_strip``        driver, screen  3.9 / 1.8           512             571          368           -136
top        FF      install        ``net387_strip``        screen          2.4 / 1.8           471             555          384           -152
top        FF      install        ``net156_strip``        driver          1.9 / 1.8           477             550          384           -153
top        FF      install        ``net939``              wire            1.9 / 0.4           157             392          300           -69
top        FF      configuration  ``net7488``             driver, screen  2.0 / 0.6           515             599          372           -140
top        FF      configuration  ``net9_strip``          driver, screen  2.6 / 1.8           557             581          349           -118
top        FF      configuration  ``net7491``             screen          2.7 / 0.6           409             574          398           -167
top        FF      configuration  ``net7_strip``          driver          1.7 / 1.8           502             547          315           -84
top        FF      configuration  ``net891``              wire            2.0 / 0.4           339             537          379           -148
top        FF      clock          ``clknet_9_0__f_clk``   driver, screen  1.2 / 0.6           75              113          64            +167
top        FF      clock          ``clknet_0_clk``        driver, screen  2.5 / 0.6           61              103          93            +138
top        FF      clock          ``clknet_5_3_0_clk``    screen          0.9 / 0.6           60              100          75            +156
top        FF      clock          ``clknet_leaf_7_clk``   driver          0.4 / 1.6           66              76           32            +199
top        FF      reset          ``net3352``             driver, screen  0.9 / 3.0           312             336          206           +25
top        FF      reset          ``net46_strip``         driver, screen  1.8 / 1.8           283             332          233           -2
top        FF      reset          ``net3666``             driver, screen  2.0 / 1.6           229             281          199           +32
top        FF      scan enable    ``net3446``             driver, screen  2.3 / 2.0           312             354          309           -78
top        FF      scan enable    ``net5709``             driver, screen  1.8 / 2.0           274             336          255           -24
top        FF      scan enable    ``net5394``             driver, screen  1.3 / 5.9           316             323          247           -16
top        FF      other          ``net5795``             screen          1.7 / 0.7           390             524          393           -162
top        FF      other          ``net5789``             screen          2.5 / 0.7           372             494          353           -122
top        FF      other          ``net5171``             driver, screen  1.3 / 2.0           426             472          278           -47
top        FF      other          ``net4637``             driver          1.1 / 3.0           434             458          297           -66
top        FF      other          ``net7063``             driver          1.4 / 5.9           428             457          286           -55
top        FF      other          ``net5028``             wire            2.2 / 0.6           205             413          343           -112
=========  ======  =============  ======================  ==============  ==================  ==============  ===========  ============  ==================

2 Delay
=======

The stage that the router's crosstalk terms change most was simulated on
the two worst setup paths at SS and the two worst hold paths at FF of each
level. Both setup paths of the top run through the same stage. The router
reports the partition's worst setup stage as follows, with the terms off
and on::

     5   29.9  149.7  133.7  450.4 ^ g_key[2].key_word[8]$_DFF_P_/QN (SDFHx3_ASAP7_75t_L)
     5   29.9  149.7  262.8  579.5 ^ g_key[2].key_word[8]$_DFF_P_/QN (SDFHx3_ASAP7_75t_L)

The stage delays of the following table run from the stage's path input to
the next pin of the path, in ps. The router's figures add the cell delay
and the wire delay after it. The simulated change is the largest over the
sweep of aggressor timing, against the stage with quiet aggressors.

============ ===== ======================================== ======== ======= ======= ====== ======= ====== ======== ========
Level        Check Endpoint                                 Stage    Router  Router  Router Quiet   Switch Sim.     Router
                                                                     off     on      change                change   larger by
============ ===== ======================================== ======== ======= ======= ====== ======= ====== ======== ========
partition    setup ``g_subtable[0].u_subtable.bucket1[5]``  key QN   150.2   281.5   +131.3 146.2   217.8  +71.6    59.7
partition    setup ``g_subtable[3].u_subtable.bucket1[0]``  key QN   151.6   283.3   +131.7 147.9   221.2  +73.4    58.3
partition    hold  bank 1 ``addr_in[0]`` of subtable 2      INVx3    30.2    -7.8    -38.0  32.0    31.1   -0.9     37.1
partition    hold  bank 1 ``addr_in[4]`` of subtable 2      INVx3    31.8    -8.0    -39.8  34.1    30.7   -3.4     36.4
top          setup ``u_partition2/cmd_key[234]``            INVx1    129.8   309.5   +179.7 117.1   235.5  +118.3   61.4
top          setup ``u_partition3/cmd_key[234]``            INVx1    129.8   309.5   +179.7 117.1   235.5  +118.3   61.4
top          hold  ``u_regs.response_rdata[10]`` SI, shift  INVx3    34.6    -6.4    -41.0  35.7    11.3   -24.3    16.7
top          hold  ``u_regs.response_rdata[21]`` SI, shift  INVx2    30.1    -5.7    -35.8  31.0    21.2   -9.7     26.1
============ ===== ======================================== ======== ======= ======= ====== ======= ====== ======== ========

The partition's setup stage is the key register ``g_key[2].key_word[8]``
driving 115 um of key broadcast (``_05288_``), the top's the repeater
``rebuffer7450`` on the key towards partitions 2 and 3, and the hold
stages are inverters into the SRAM address pins of subtable 2
(``_27766_`` and ``_27774_``) and repeaters on the top's scan path into
``u_regs``. With quiet aggressors simulation and the router agree within
13 ps. The router's term is larger on every stage: by 58 to 61 ps on the
setup stages, 1.5 to 1.8 times the simulated change, and by 17 to 37 ps on
the hold stages. The partition's hold stages carry 0.56 and 2.4 fF of
coupling in 18 and 20 fF, on which simulation moves them by 0.9 and 3.4 ps
while the router takes 38 and 40 ps, partly as a negative wire delay (-9.3 ps into
``addr_in[0]``), so the router's term there does not follow the
extraction's couplings. Its terms come from its own routed wires (Build
Tools, section 3.4) and were not changed. The delay rule of section 8.4
therefore stays pessimistic on these paths, and the screen's timing misses
of run record 019 stand as they were.

3 Screen with the Corrected Estimate
====================================

The screen was run again on the same tables and extraction with the
corrected estimate. The nets over the bound are counted in the following
table, at SS and FF.

=============== =============== =============== =============== ===============
Class           Partition 1.2   Partition       Top 1.2         Top
                estimate        corrected       estimate        corrected
=============== =============== =============== =============== ===============
key broadcast   230 / 172       267 / 255       1,057 / 831     1,158 / 1,037
answer return   22 / 15         24 / 18         52 / 46         55 / 55
install         140 / 110       145 / 125       398 / 363       434 / 417
configuration   101 / 47        110 / 67        252 / 224       279 / 277
clock           0 / 0           0 / 0           0 / 0           0 / 0
reset           0 / 0           0 / 0           3 / 2           3 / 3
scan enable     0 / 0           0 / 0           7 / 5           8 / 7
other           969 / 645       1,184 / 938     1,146 / 953     1,275 / 1,213
all             1,462 / 989     1,730 / 1,403   2,915 / 2,424   3,212 / 3,009
=============== =============== =============== =============== ===============

No clock, reset or scan enable net of the partition and no clock net of
the top crosses the bound. The screen's timing figures do not change.

4 Patch List
============

- ``checks/crosstalk.py`` keeps each net's resistors, ground capacitors and
  couplings by node from the SPEF file, and the glitch estimate adds the
  wire resistance from the driver to each coupled node. Its listing gives
  the wire resistance and the driver-only figure beside the estimate.
- ``checks/crosstalk_spice.py`` (new) picks the cases, writes the decks from
  the extraction, the kit's cell netlists and Liberty, runs ngspice on 4
  workers and writes ``glitch.tsv`` and ``delay.tsv`` for each level.
- ``checks/checks.mk`` gains ``crosstalk-calibrate`` and
  ``crosstalk-calibrate-bad``.
- ``tools/crosstalk_screen.tcl`` reports the paths of listed endpoints with
  the terms on and off (``XTALK_PARTS=paths``).
- Specification section 8.4 states the corrected estimate, and section
  8.4.1 the rules of the simulation.

5 Not Done
==========

Beyond the six largest couplings of each net the aggressors are ideal
ramps at their driver pins with the timer's fastest edge, which neither
slow under the victim's load nor tail off as a cell's output does, so the
simulated peaks lean high. Receivers beyond the first six and the
partitions' pins at the top are loads of their Liberty capacitance. A top
net driven by a partition pin is driven by the partition's own port cell
at the pin, without the partition's wire behind it. Every aggressor
switches at once and at its fastest edge, and no timing window was
applied. Coupling between the top's wires and the partitions' own is not
extracted, as in the screen. The kit's model cards carry four parameters
(version, coremod, capmod and nseg) that the compiled compact model does
not take, as in the noise margin run. The delay was simulated for one
stage of each path, not for whole paths, and the router's delay terms were
not changed. ``make crosstalk-calibrate`` is not part of ``make signoff``
and has not run in CI.
