Attempt 5: regional gate copies under the tree builder's own top
================================================================

Run clock-02 ended with two findings: the builder's subtrees under the large
unit gates are 200 to 210 ps deep, and a planned top over about 70 regional
gate copies loaded its root net beyond the slew bound. Attempt 5 asks the
other half of the question: how deep the subtrees get once the unit gates are
copied by region, and what the tree builder's own top then costs.
``CTS_GATE_REGION_SPAN`` in ``flow/cts.tcl`` (commit f9a0a56, off by default)
halves each unit gate's loads by place until each part spans at most that
many um (half perimeter), and gives each part a copy of the gate on the same
enable and test inputs at the part's centroid. Gates behind a gate (the group
gates) go with the part that holds them, and the SRAM gates stay whole. The
builder then builds the whole clock.

Each trial is the tree stage of flow-20 (the ``apb_clk`` tree of two levels
included) with the span set, judged on the placement estimate at SS with
``make clock-tree TREE_STAGE=8_cts`` (``flow/clock_tree.tcl``). With the span
at 0 the stage's DEF is byte-equal to flow-20's (sha256 95e294b3).

.. code-block:: text

   span     copies  clk mean   min..max       spread  unit gates  clock at the      deepest subtree  mean subtree
                    (ps, SS)                           (copies in) unit gates (ps)   (gate to reg.)   (gate to reg.)
   none     0       401.9      386.8..411.4   24.6     25          177.2..369.5      233.6            196.0
   120 um   43      385.7      374.7..401.0   26.3     68          219.1..352.3      171.6            129.1
   90 um    75      369.3      358.0..390.4   32.4     100         208.0..360.8      164.9            120.9
   60 um    140     398.6      383.5..414.3   30.8     165         233.2..391.3      172.8            114.3
   40 um    225     387.5      370.5..400.0   29.5     250         227.1..378.8      167.7            107.5

"Unit gates" counts every gate on the free-running clock, the SRAM gates
among them, and the subtree is the time from a gate's clock pin to its
registers. The worst tree slew stayed within 44 ps up to 60 um and read
51.6 ps at 40 um.

What it shows
-------------

* The copies do what they were for: the mean subtree falls from 196 to 108
  to 129 ps. The deepest one stays at 165 to 173 ps, because a group gate goes
  whole with one region: at 90 um the covariance copy that holds the large
  group gates clocks 3,113 registers and is 164.9 ps deep, against 60 to
  130 ps for the others.
* The builder's top gives the gain back. It builds a tree of two-way levels
  over its loads, one level for each doubling: with 100 loads the latest
  register at 90 um lies ten buffers below the pin, and the copies get the
  clock at 208 to 361 ps, against 177 to 370 ps for 25 gates without copies.
  Below 90 um the extra levels outweigh the shallower subtrees.
* 90 um is the best of these at 369.3 ps, 32.6 ps under the builder's tree and
  16 ps under attempt 3's 353.3 (tree stage), and far from 300 ps.

Latest register at 90 um (SS, placement estimate):

.. code-block:: text

   clk, latest register u_packer.report_done/CLK: 390.4 ps
   stage                 cell                  arrival  cell_ps  wire_ps  slew_ps  wire_um
   clk (port)            -                         0.0        -      9.8     22.8     48.8
   clkbuf_0_clk          BUFx12_ASAP7_75t_SL      35.6     25.8      4.9     18.7     58.1
   clkbuf_1_0_0_clk      BUFx12_ASAP7_75t_SL      66.1     25.6      5.0     18.8     58.4
   clkbuf_2_0_0_clk      BUFx12_ASAP7_75t_SL      98.0     26.9      5.1     21.1     62.5
   clkbuf_3_2_0_clk      BUFx12_ASAP7_75t_SL     128.8     25.7      3.8     17.9     47.4
   clkbuf_4_2_0_clk      BUFx12_ASAP7_75t_SL     157.8     25.2      3.7     18.9     50.1
   clkbuf_5_5__f_clk     BUFx12_ASAP7_75t_SL     187.3     25.9      3.3     20.9     72.7
   clkbuf_leaf_4_clk     BUFx12_ASAP7_75t_SL     217.6     26.9      4.3     22.3     68.4
   clkbuf_7_8_0_clk      BUFx12_ASAP7_75t_SL     250.5     28.7      5.2     25.3    104.4
   clkbuf_8_11__f_clk    BUFx8_ASAP7_75t_SL      284.3     28.7      1.8     22.7     26.4
   clkbuf_leaf_35_clk    BUFx12_ASAP7_75t_SL     310.2     24.0      0.7     16.0     13.3
   u_gate_packer.u_icg   ICGx2_ASAP7_75t_L       328.6     17.8      0.2     12.3      0.7
   clkbuf_0__020128_     BUFx12_ASAP7_75t_SL     353.3     24.5      2.5     21.3     42.8
   clkbuf_leaf_0__020128_ BUFx8_ASAP7_75t_SL     385.3     29.5      5.1     26.5     74.1

A tree builder run with larger buffers (``CTS_BUFFERS`` of ``BUFx12``, ``BUFx16f`` and
``BUFx24`` and ``CTS_ROOT_BUFFER`` ``BUFx24`` on make's command line, no copies) read 388.3 ps at the tree stage with
the same 15 levels: the level count, not the drive, sets the depth. It is
not an option of the flow.

Attempt 5b: group gates copied too, under the planned top
---------------------------------------------------------

The planned script of run clock-02 (``flow/cts_planned.tcl``, builder
subtrees under a trunk, root, spine and branch level, each gate hung where
its registers land at the common target) was run at the tree stage with unit
gates copied by 90 um, once as in attempt 4 and once with the group gates
copied by region first (``CLOCK_REGION_GROUPS = 1``, commit 1c3f396),
so that each unit-gate copy takes the group copies that lie in its region:

.. code-block:: text

   make cts CLOCK_TREE=planned CLOCK_REGION_SPAN=90 [CLOCK_REGION_GROUPS=1]   (tree stage, SS estimate)
                          copies   top loads   latest earliest landing          target    pads
   unit gates only          75       100       u_gate_cov.u_icg_region12 326.2   326.2 ps  201
   group gates as well     126        97       u_gate_cov.u_icg_region11 303.3   303.3 ps  171

Copying the group gates took 23 ps off the target, and the deepest landing
is still a covariance region. Both runs stopped before the retune: 20 gate
copies (9 of them SRAM gates) found no tap whose net kept the 40 ps slew
target with one more load, and the script then stopped on a pin left without
a driver. With 97 top loads the root, trunk and spine nets cannot take the
loads that their early arrival attracts. The target of 303.3 ps also lies
above 300 ps before routing, which added 6.6 ps to attempt 3. Not routed.

Study: one gate level
---------------------

To measure what one gate level would give, the tree stage was run with
``CTS_STUDY_ONE_GATE_LEVEL = 1`` (``flow/cts.tcl``, commit a4b94a3, tree stage only): the 44
group gates take their clock from the ``clk`` pin instead of their unit gate,
as they would if the unit's enable were ANDed into theirs. That layout no
longer matches the RTL, so it only measures the tree; the setting is 0 in the
flow.

.. code-block:: text

   one gate level, tree stage, SS estimate
   span     gates on clk   clk mean   min..max       spread  clock at the gates   deepest subtree  mean subtree
   none     69             369.8      358.0..380.0   22.0    186.9..338.6         191.5            126.4
   90 um    196            343.2      328.6..354.2   25.6    218.6..316.9          90.0             77.7
   60 um    338            362.5      340.8..397.5   56.7    236.9..355.2          87.1             67.8

With one gate level and copies by 90 um, the deepest subtree falls to 90 ps,
as the depths above predicted. The builder's two-way top then takes 219 to
317 ps to reach the 196 gates. A top that reached them in about 165 ps would
put the mean near 255 ps.

Next step
---------

The common target is set by the deepest subtree, not the mean one. With the
unit gates copied, the deepest subtree stays at 165 to 173 ps at every span
(table above), and copying the group gates as well left the deepest landing
at 303.3 ps (5b). That depth is made of two gate levels: a unit gate copy
(about 20 ps), one or two buffer levels to its group gates (28 to 56 ps), the
group gate (about 20 ps), and two levels to the registers (about 56 ps).
Above the gates, the trunk brings the clock to the registers' centroid in
about 75 ps, and three more levels of short nets are needed to spread it
over the 300 x 200 um core, about 165 ps to the gates in all. That adds up to
about 330 ps before balancing.

So the tree alone cannot bring the mean to 300 ps while the clock passes two
gates in series. The report therefore calls for a change of the clock-gate
structure in the RTL: each group gate would take the free-running clock with
its enable ANDed with its unit's enable. That removes a gate level and the
buffer levels between the two gates, leaving about 100 ps below the top
(90 ps measured in the study above).
That change, and a planned top of short nets over regional copies of every
gate, is the next step. It was not made in this run: it touches the RTL, the
gate-idle check and the proofs of the surviving mutants as well as the tree.
The flow keeps the builder's tree with no copies, and the 300 ps target
stays in ``signoff/pending``.
