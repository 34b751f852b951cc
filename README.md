# Swiftlet-STB

Swiftlet-STB is the early-commit store buffer and 64 KiB four-way L1 data array of one core of a weakly ordered
server chip. Retired stores wait in a queue of 64 entries (address, byte mask and epoch in flops, data in two
64x64 register-file macros) and commit early into sixteen 256x128 single-port banks by read-modify-write. Two load
ports serve 128-bit words to the tag pipeline in four cycles. The L2 snoops, fills and evicts lines over a
credit-based channel, and a snoop that meets unordered stores is held and answered late, or NACKed at a
programmable timeout. A 16-entry acquire table replays load-acquires whose lines leave. The fetch team's 288-bit
fill bus crosses the block with its two pipeline stages. The block is built flat on ASAP7 for 900 MHz at SS,
0.63 V, 100 C, and in a 1 GHz grade for the chip's fast bin.

Two revisions are delivered. In revision A (the base) a store commit beats a load to the same bank. Revision B
lets the load win unless the commits to that way's banks have lost twice running, which a two-bit counter per way
tracks. Revision B is built as an ECO on the base layout, from patches in `eco/` that make applies to a copy of the
RTL and testbench. Both layouts that go to masks carry 995 spare cells with 102 tie cells (125.4 um2), which the
flow places after global placement, and revision B takes 169 of them for its logic and its counter flops.

The 1 GHz grade is the base built again from the same RTL and testbench at a core period of 1.000 ns, with
release 1.1's outline, pins and pin order, so that the chip floorplan and the LSU and L2 owners' pin order hold for
both grades. Its targets are the base's with a `grade-` prefix (`make grade-views`), and it builds in
`build/grade_1ghz` from `flow/grade_1ghz.mk` and `constraints/swiftlet_stb_1ghz.*.sdc`.

Release 1.5 (section Release 1.5) mends two faults of the RTL that all three share: a register read
acknowledged at R''+1 of a core reset returned the register's reset value, and a READ retried under a stream of
loads to its line was NACKed at every try at a `TIMEOUT` of 1 to 4. The testbench has a test of each, and the
three layouts are built again from the mended RTL and signed off. Revision B's frozen check now also holds every
base cell and macro in place and its supply grid to the base's, and the planned size is the requirements' 48,000
cells. Release 1.4 (section Release 1.4) took power and area out of both layouts that go to masks; its 10% power
targets stay missed and are listed below.

![Routed block of revision A, run R14](doc/layout.png)

The routed base of run R14 (release 1.5), drawn by `make picture` without wires, supply grid or fill
and scaled to 900 pixels: the banks in two rows with their pin channels between the pairs, the store-data macros
at the west edge, the logic in the west region and the central channel, and the east region along the east edge.
The spare clusters show as small blocks in the pin channels, the central channel and on the grid of the west and
east regions, and the bank, counter and yield kits at way 1's pin channel mouth, where revision B's edits are.

![Routed block of the 1 GHz grade, run R14](doc/layout_1ghz.png)

The routed 1 GHz grade of run R14, drawn by `make grade-picture` in the same way. Floorplan, regions and
grid are the base's, and the cells differ by synthesis and repair at the shorter period.

## Targets and results

All figures are from run R14, `make signoff` on a clean checkout of commit ff85bf1 (release 1.5), unless a
row names another source. Every stage runs at a fixed thread count, so R14's layouts are those of run M5, from
which the record was renewed. Figures on paths through the macros rest on the kit's typical-only macro views,
derated by 10%, and are estimates. Release 1.4's figures are in its section and in `runs/r13_release.rst`.

| Target | Limit | Revision A (base) | Revision B (ECO on the spares) | 1 GHz grade (base) | State |
|---|---|---|---|---|---|
| Core clock at SS | 1.111 ns (A, B) and 1.000 ns (grade), setup uncertainty 30 ps, 5% OCV | setup WNS +36.2 ps (functional SS, the queue's older-store state into the commit read mask), +91.6 ps in shift | setup WNS +36.9 ps (functional SS, the same path), +91.3 ps in shift | setup WNS +18.9 ps at 1.000 ns (functional SS, the fill bus valid into its gate), +172.2 ps in shift | met |
| Hold at every corner | uncertainty 8 ps | WNS +6.5 ps at FF, both modes | WNS +6.5 ps at FF, both modes | WNS +7.5 ps at FF, both modes | met |
| Port budgets and clocks | the specification's input and output delays, port registers near the mean arrival | sdc 21 of 21, constrained, clocks 16 of 16; port skew 20.6 ps | as A; port skew 20.6 ps | sdc 21 of 21 against the grade's budgets, constrained, clocks 16 of 16; port skew 23.9 ps; electrical 13 of 13 | met |
| Stores per kcycle | at least 990 | 1000 | 1000 | 1000 | met |
| Loads per kcycle | at least 1980 | 2000 | 2000 | 2000 | met |
| Load data and snoop latency | within 4 cycles | 4 | 4 | 4 | met |
| Cells | about 48,000; the size check allows 1.5 times that (72,000) synthesized, buffers and ties aside | 48,775 synthesized (size check: 48,718); 63,031 placed with scan, spares, clock tree, hold and repair buffers | 48,674 synthesized (patched RTL, for the proofs and the sign-off's netlist; size check: 48,629); 63,112 placed | 48,513 synthesized (size check: 48,379); 63,522 placed | met |
| Standard-cell area (recovery) | lower than release 1.3 (9,631 um2 base, 9,356 um2 grade) | 8,576 um2 (-11.0%) | 8,582 um2 | 8,676 um2 (-7.3%) | met |
| Standard-cell power (recovery) | 10% below release 1.3 on the sign-off workload and on the random run: at most 15.16 and 16.00 mW (base), 16.23 and 18.32 mW (grade) | 15.61 mW on the workload (-7.3%), 16.42 mW on the random run (-7.6%) | 15.65 mW on the workload | 16.94 mW on the workload at 1 GHz (-6.1%), 19.02 mW on the random run (-6.6%) | open (missed, see below) |
| Spare cells | about 1% of the placed cells, the plan's kits | 995 spares and 102 ties, 125.4 um2 (+0.22% of the core), targeted kits placed by query at their edits; own spare check 6 of 6 (the decode kit's reach not judged) | 169 spares taken, the rest tied; own spare check 5 of 5 and the spare map (161 edits, none beyond 40 um) | 995 spares and 102 ties, 125.4 um2; own spare check 6 of 6 | met |
| ECO size | at most 250 cells added or moved |  | 84 by the sign-off's count (81 added, 3 moved); 93 by the own count (81 added, 12 resized spares, 3 of which also moved; none removed) |  | met |
| Revision B in metal | no cell added, moved or resized; nothing below the first metal changes |  | the metal-only build (`make eco-metal`, run M5): 0 cells changed, masks V1 and M2 to M7 only; setup -10.4 ps and hold +7.6 ps at the router's extraction after its rounds of spare buffers; the sign-off command's slack and electrical on M5's metal-only build (by hand): setup +10.9 ps and hold +6.5 ps pass, electrical fails on 4 spare AND3 inputs at up to 0.4052 ns against the 0.32 ns slew limit at SS |  | open (slew) |
| Outline | die at most 59,879 um2, 1.5:1, 52% at RTL freeze | die 298.08 x 200.88 um (59,878 um2), core 293.76 x 196.56 um | same outline (frozen) | release 1.1's die and core as fixed figures (own floorplan check) | met |
| Routed utilization | at most 57.2% (52% and the 10% growth allowance) | 55.0% (own check) | 55.0% (own check) | 55.2% (own check) | met |
| Macro area | at least 22,939 um2 | 22,939.8 um2 | same macros, in place (frozen placement) | 22,939.8 um2 | met |
| Pin sides, pin order, macro orientation | the pin order table; macros facing their channels | 1,613 of 1,613 pins in order, all 18 macros as planned | pins frozen (pin_order) | 1,613 of 1,613 pins in order, all 18 macros as planned | met |
| Routing | no marker, open or short; signals on M1 to M7 | 5 of 5 items, 0 router markers | 5 of 5 items, 0 router markers | 5 of 5 items, 0 router markers | met |
| DRC | no rule class beyond a stock block's | none beyond the stock classes (62,748 stock markers) | none beyond the stock classes (63,040 stock markers) | none beyond the stock classes (68,105 stock markers) | met |
| LVS | every pin and port on its net | 7 of 7 items | 7 of 7 items | 7 of 7 items | met |
| Static IR drop | 3% per rail, fed at the chip grid's M8 crossings every 21.6 um | 2.46% VDD, 2.27% VSS | 2.46% VDD, 2.27% VSS, on the base's grid (own grid check) | 2.72% VDD, 2.51% VSS | met (estimate: macro power) |
| Power | reported | 82.3 mW on the workload at 900 MHz | 82.3 mW | 90.8 mW on the workload at 1 GHz | estimate |
| Clock tree (own check) | register skew 40 ps at SS and FF; macros 50 +/- 20 ps early at SS, 25 +/- 20 at FF | skew 31.7 / 30.2 ps, insertion 317.5 ps at SS, macro leads 34.2 to 63.8 ps (SS) and 17.9 to 35.1 ps (FF) | skew 31.6 / 30.1 ps, insertion 317.6 ps at SS, leads 34.2 to 63.9 ps and 17.9 to 35.1 ps | skew 34.9 / 32.6 ps, insertion 305.2 ps at SS, macro leads 32.2 to 67.0 ps (SS) and 13.9 to 34.7 ps (FF) | met |
| Vt mix (own check) | SLVT at most 35% | SLVT 0.6%, LVT 30.8% | SLVT 0.6%, LVT 30.8% | SLVT 0.7%, LVT 34.5% | met |
| Scan (own check) | 17 chains, none mixing clocks, shift through every chain | 16 chains of 552 or 553 flops on clk with the 73 spare flops, one of 34 on reg_clk; shift passes, a cut chain fails | the chains of the base, with the counter on 8 of their spare flops; shift passes, a cut chain fails | 17 chains as A's; shift passes, a cut chain fails | met |
| Equivalence | final netlist equal to the RTL | equiv and rtl 6 of 6 | equiv and rtl 6 of 6 with the counter on renamed spare flops; routed netlist proven equal to the patched RTL (`make eco-equiv`) | equiv and rtl 6 of 6; routed netlist proven equal to the RTL (`make grade-equiv`) | met |
| Frozen base | ports, pins, pin order, outline, clock tree, macros, power grid |  | frozen 7 of 7 items: ports, pins, pin order, outline, clock tree and the placement of every base cell (the macros among them), with the 3 spares that revision B sizes up and legalization shifts excepted by name; own grid check: VDD and VSS wires and vias equal to the base's, feed points as generated |  | met |
| Crossings | every crossing listed and built as listed | 10 of 10 items | 10 of 10 items | 10 of 10 items | met |
| Testbench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | 16 of 16 bench items; 99.7% lines, 99.6% branches; 100% and 95% of mutants; gate simulation 24 of 24 | 16 of 16 bench items with the new cases; 99.7% lines, 99.6% branches; 100% and 100% of mutants; gate simulation of the ECO netlist 24 of 24 | 16 of 16 bench items; 99.7% lines, 99.6% branches; 100% and 95% of mutants; gate simulation 24 of 24 | met |
| Reset state (own check) | no control output unknown after reset | passes on the RTL and the final netlist | passes on the patched RTL and the ECO netlist | passes on the routed netlist | met |

Standard-cell power is the sign-off command's `power_mw` less its `macro_power_mw` on the workload, and the
routed netlist's power at TT on the released bench's random run (`make report-power-random`, with the memories'
outputs switching at random). The tables by class are in the specification's section Power and area, from
`make report-power-classes` on release 1.4's build (`runs/r13_power_classes.txt`), and release 1.5's random-run
tables, from `make report-power-random` on run M5's build, are in `runs/m5_power_random.txt`.

## What is closed and what is open

Closed: the specification with revision B, the interface, the integration notes, the pin order table and the
review table (doc/), the protocol models in both revisions, the full RTL and its revision B patch, the
self-checking testbench with its twelve runs in both revisions, constraints for both modes, and the flow from
synthesis through scan, floorplan, grid, placement, clock tree, global and detailed routing, fill and the GDS merge,
with the hand-off views, and the ECO stage that builds revision B on the frozen base. `make signoff` rebuilds both
revisions and the 1 GHz grade from a clean checkout and runs the own checks and the whole sign-off command on each.

The base closure (runs N1a to N5, R5) took the own misses of run R4 to their causes. Hold repair now uses the kit's
delay cells, the clock tree is built of LVT buffers with the macro lead given per macro type, the east region is
narrowed to what its pins need, the M6 straps over the banks are halved, the fill bus keeps to M5 to M7 at twice
the spacing, and the pins follow a written order. Routed utilization fell from 57.5% to 56.9%, register skew from
59.8 / 44.2 ps to 22.2 / 20.1 ps (SS / FF), insertion delay from 461 to 326 ps, hold buffers from 7,867 to 4,508,
and the first congestion round of global routing from 3,518 to 51 tracks. Static drop is now judged with the chip
grid's feed points (2.47%) rather than whole fed straps (1.08%). Run R5 passed every check of the sign-off command
but the record, which a run with `--record` renewed from the same build.

The block is built flat as one level, so there is no flat timing across a hierarchy to check. The kit's technology
LEF states no antenna rules, so the antenna check and the router's antenna step have nothing to judge, and the
platform has no metal density rules, so fill means filler and decap cells in the rows. The mutant check of
revision A leaves one control survivor, `new_valid` stuck at 1 in the queue's `new_onehot`, which no port can show; the
command draws revision B's mutants from the patched RTL, and none of its 20 control mutants survives.

Revision B is built as a directed ECO (runs E7 to E15): `scripts/eco_plan.py` finds the arbitration's nets in the
base netlist by function and writes an edit list, and the ECO stage adds the counter, the yield beside the commit
control and a few gates in each bank on the routed base, replaces 37 base gates by wider cells in place, repairs
the new cells before routing and routes the touched nets again. The ECO netlist is proven equal to the patched
RTL. Run R6's two misses of revision B are closed: setup went from -83.2 ps to +30.9 ps at SS, where the worst
path is now the base's own, and the change from 1,252 cells to 239 by the own count (227 by the sign-off's). The
sign-off steps of `make signoff` and `make ci` pass only on the command's own verdict: a log that ends with
SIGNOFF OPEN counts as not passed, and one with no verdict line fails (`make ci-verdict-cases` shows both).

The 1 GHz grade (runs G1 to G4, SG1 to SG7) is built from the frozen RTL and the released testbench with the
base's flow, four changes aside. Every stage that repairs gives a buffer back to any input port that lost its own,
and the routed repair may not take one out; the banks are clocked 55 ps ahead of the registers instead of 60; the
wire estimates of placement and global routing are calibrated by the extraction rules (`ESTIMATE_WITH_RULES`);
and the fill bus valid's clock gate, whose enable comes from a port, takes the LVT cell. Floorplan, regions, grid
and tree structure are the base's, and the outline is release 1.1's as fixed figures, which the floorplan check
compares. Release 1.1's flow already met the grade's setup and hold at sign-off (run G1), because synthesis and
repair at the shorter period take faster cells (36% LVT and 0.8% SLVT routed in release 1.2, against 17% and
0.2%). The grade's limits and plan were reviewed (doc/design_review.rst, rows G1 to G13).

The spare cells (runs SP1 to SP8, `runs/sp1_spare_cells.rst`) go into both layouts after global placement:
targeted kits beside the cells that revision B's edit list touches, and a general pool of 65 clusters on a grid
over the west and east regions, the central channel and three in each pin channel. The first plan's kits in the
pin channels lay 100 um and more from those cells, which all stand in the central channel at the mouth of way 1's
pin channel, so the kits moved there. Each spare input is tied low through its cluster's tie cell, spare flops sit
on ungated leaves of the `clk` register tree and in the `clk` chains, and `make check-spares` holds each cluster to
its kit (a layout with one spare input cut from its tie is refused). The constraints are now read again on the
estimated or extracted wires after the tree, at the global route and before the routed repair: the ports' delays
are referred to the register nearest the mean clock arrival, which the flow had chosen before the wires were
known, and hold repair padded every input by about 12 ps at FF. That padding had set the 1 GHz grade's thin margin
on the fill bus inputs. With the spares the base used 56.9% of the core in release 1.3, and the grade 55.6% (56.4% with the calibrated estimate below); release 1.4's recovery takes both to 55.3%.

Revision B is built from the same edit list on the spares (`ECO_STYLE=spares`): each added cell takes the nearest
free spare of its function within 40 um, a gate that took one more input keeps its cell behind a spare AND or OR,
and the counter is built on eight spare flops that keep their `spare_*` names. Local repair then sizes the taken
spares and adds buffers beside them. The sign-off command's equivalence pairs the renamed counter flops with the
patched RTL's registers (equiv 6 of 6). In release 1.3 revision B added 229 buffers and resized 19 spares, 238
cells by the sign-off's count and 248 by the own count; on release 1.4's base, with the reserve and the kits at
its edits, it adds 110 cells and resizes 10 spares, 111 by the sign-off's count and 120 by the own count.

The grade's two misses of run R11 are closed (runs SG4 to SG7, `runs/sg4_grade_tree.rst`). The port buffer of
`ld0_req_addr[26]` had been taken out by the global route's repair, after the placement had given it back; every
stage that repairs now gives the buffers back, the routed repair may not remove them, and the route stage stops if
an input port reaches logic without one. The routed register skew of 40.6 ps came from the tree stage's wire
estimate, made without the extraction rules, which put long trunk branches up to 31 ps later than the routed tree
and gated leaves near the root a few picoseconds: the builder balanced the tree to that. With the rules read
before the first estimate the placed tree reads within -5 to +8 ps of the routed one, and the grade's routed skew
is 39.2 ps at SS. The spare flop that run SP8 named as the cause was no outlier. The fill bus valid's gate, which
missed by 5.7 ps on another tree (SG3), takes the LVT cell, and the grade signs off at +10.7 ps and +7.6 ps.

The power and area recovery of release 1.4 (runs PW1 to PW22, `runs/pw1_power_area.rst` and
`runs/pw17_release_build.rst`) measured where the standard cells' power goes on two activities and which stage
adds the repair cells, then took them out at their causes: setup repair at the clock tree and the global route
keeps to the cells of failing paths (the tree stage had sized and buffered the whole netlist for 16 failing
endpoints), the base takes the calibrated wire estimate with its slew repaired 10% inside the limit before hold
repair and its input ports' buffers kept, and the base's repair aims 100 ps beyond its margin on the paths where
revision B adds a gate level, taking the base from the loaded constraints. The targeted spare kits are placed by
query at revision B's edits after global placement, the base's banks are clocked 55 ps ahead as the grade's are,
and revision B's edit list takes a load-grant gate that repair had split off. The review of the change is in
doc/design_review.rst (rows PR1 to PR10), and the power and area by class in the specification.

Release 1.5 (runs M1 to M5, `runs/m1_rtl_mends.rst`) mends two faults of the RTL. The register port's read word
is loaded only by an access outside a core reset: the reset clears the core-side acknowledge while the crossed
request is still high, and the word had been loaded again with the reset values, so a read acknowledged at R''+1
returned them. Loads join the load set of an INV or EVICT alone: a READ leaves the line in place, and with loads
holding it a READ retried under a stream of loads to its line was NACKed at every try at a `TIMEOUT` of 1 to 4.
The testbench follows the mended hold rule and has a test of each, run within `core_reset` and `snoop_hold` (the
sign-off command allows twelve bench runs); both fail on the RTL before the mends. The interface and the
specification state the hold rule, and the sentences that were found false of the design are corrected there.

The three layouts were built again on the mended RTL, and three causes found on the way are mended in the flow.
Revision B's spare map takes a net whose buffer tree reaches more than 256 cells (the core reset) from the copy
nearest each spare and places no edit by it, and the bank kits hold six AND4 cells each. The router's extraction
reads the fill bus's nets up to 12% lighter than sign-off, and their port buffers are held from repair, so a
second routed pass repairs their slew alone under 272 ps. The spare check names a kit without edits on the
routed base's own list as not judged. Revision B's frozen check now keeps the placement of every base cell, the
macros among them, with three resized spares excepted by name, and `make eco-check-grid` compares its supply grid
with the base's wire for wire. The locked planned size is now 48,000 cells, and the size check passes on all three
(at most 72,000 synthesized cells).

`signoff/pending` is empty: nothing of the sign-off command's was found wrong. Still open, with their figures:

- The standard-cell power targets of the recovery are missed after the attempts of runs PW2 to PW15 (repair kept
  to failing paths at the tree and the global route, the calibrated estimate, routed recovery, repair priced by
  activity, clock buffer sizes, power recovery): on release 1.5's layouts the base draws 15.61 mW on the workload
  and 16.42 mW on the random run against at most 15.16 and 16.00 mW, the grade 16.94 and 19.02 mW against
  16.23 and 18.32 mW (release 1.4: 15.87 and 16.70, 17.35 and 19.60). What is left
  is the registers' clock power and the wire switching of broadcast nets (the bank read data to both load pipes,
  the commit control's and queue's fan-outs, the store and fill ports). Of the base's 4.84 mW of register internal
  power, 3.87 mW is in the 3,358 registers whose clock runs every cycle, and 70% of those seldom change on the
  workload (the store queue's entry state, the snoop slots, the register port, the fill and eviction state, the
  acquire table; `runs/r13_register_power.txt`): gating their clocks is an RTL change, left to a later release.
- The kits by query cost the base 196 um2, 0.42 mW and 3.5 ps of setup against the fixed points of release 1.3 on
  the same flow (run PW20), because 290 spare cells now stand on the logic at way 1's pin channel mouth. Kits in
  the free sites between the placed cells (PW21) took back 74 um2 and 0.26 mW but left two slew items failing, and
  were not taken.
- Revision B as a change of the metal masks alone. `make eco-metal` builds it in `build/eco_metal` on the same
  spares, with no cell added, moved or resized and no change below the first metal (masks V1 and M2 to M7); its
  count, spare, grid and mask checks pass. On release 1.5's base its setup is -10.4 ps and its hold +7.6 ps at the
  router's extraction (release 1.4: +16.6 and +8.7 ps). The sign-off command's slack and electrical groups on M5's
  metal-only build (run by hand, `--only slack,electrical`) pass setup (+10.9 ps) and hold (+6.5 ps), but four
  inputs of spare AND3 cells in the bank kits reach up to 0.4052 ns at SS against the 0.32 ns slew limit
  (release 1.4: 0.3231 ns), and no further sign-off group was run on it. Revision B therefore ships with repair
  buffers, as the fallback allows; a spare buffer on the nets that drive those inputs is the next step.
- Revision B's edit list (`scripts/eco_plan.py`) finds nets by their values in 4,096 random states. On release
  1.4's base it missed, for bank 12, a gate that carries the commit read into load pipe 1 alone, which only the
  sign-off command's equivalence found (run PW22); the search now takes such gates. The flow has no wider
  simulation of the edit list against the patched RTL of its own: the own proof (`make eco-equiv`) and the
  sign-off command's equiv and rtl are what judge it.
- The first routes of global routing overflowed by 30,084 tracks in release 1.3's base and by 37,000 to 57,000 in
  the grade, though the congestion rounds remove it; not measured again on release 1.4 or 1.5.
- The router's extraction and sign-off's disagree on the fill bus's nets by up to 12% (runs M1 and M3), which the
  second routed pass covers with a margin rather than removes; the cause of the gap was not found. The threshold of
  256 cells for a broadcast net in the spare map is read from this design (the core reset reaches about 800 cells,
  the arbitration's widest nets 180), and on the routed base the decode kit has no edit on the base's own edit
  list, so its reach is not judged there.
- The grade's layout is signed off at 1.000 ns only. The synchronizers into `clk` have 111 ps less to resolve
  than at 900 MHz, and no MTBF figure is derived (the requirements set none). Revision B is not built at 1 GHz.
- The shift mode's crossings are not searched by the sign-off command (it notes that shift only shifts the
  chains), so its reset entry judges nothing.

Closed in release 1.5 from release 1.4's open list: the grade's control mutant 103, `compare_slot[2]` stuck at 1
where it clears slot 2's wait count, is caught by the random run's second seed on the mended RTL and bench (the
grade's draw now leaves only the base's survivor, 95%); the fourteen more seeds of `make bench-seeds` stay an own
check, and four of them fail on that mutant (`make bench-seeds-case`).

Closed in release 1.4 from release 1.3's open list: the base now builds its tree on the calibrated estimate and
passes the electrical group (its two slew misses were taken to their cause, runs PW3 and PW4); the grade's
register skew is 29.8 ps at SS (release 1.3: 39.2 ps); and the grade's 4.9% of extra area under the calibrated
estimate was read (the tree stage's whole-netlist repair, run PW1) and is gone with that repair's scope.

## RTL freeze

The RTL is frozen at commit 821f4b1. Later RTL changes need a reason from a report, a review or a failing test.
The two mends of release 1.5 (c854fad) changed it for failing tests of the register port and the snoop hold
(`runs/m1_rtl_mends.rst`).
Synthesis of the frozen RTL gives 48,551 cells. By their LEF outlines the standard cells take 6,789 um2 and the
18 macros 22,940 um2. The outline follows from 52% utilization at 1.5:1, with the flow's 10% allowance for the
scan flops that replace plain ones after synthesis:

- core area = (22,940 + 1.10 x 6,789) / 0.52 = 30,408 / 0.52 = 58,477 um2
- core height = sqrt(58,477 / 1.5) = 197.4 um, and core width = 1.5 x 197.4 = 296.2 um
- both rounded down to the 2.16 um outline step (8 rows, 45 M4 pitches): core 293.76 x 196.56 um (57,741 um2,
  1.494:1)
- die = core plus a 2.16 um margin on each side: 298.08 x 200.88 um, core from (2.16, 2.16) to (295.92, 198.72)

Without the scan allowance the same rule gives 29,729 / 0.52 = 57,171 um2, or 292.8 x 195.2 um. The frozen
netlist fills 51.5% of the chosen core. The proposed outline for the limits is the die of 298.08 x 200.88 um
above.

## Release 1.5

Release 1.5 is declared at commit ff85bf1. Run R14, `make signoff` on a clean checkout of that commit with an
empty build folder (55 minutes on 15 cores), ended with:

- revision A: **SIGNOFF PASS** (29 checks passed, the record among them): setup +36.2 ps and hold +6.5 ps,
  82.3 mW (15.61 mW of standard cells), cell area 8,576 um2, static drop 2.46% / 2.27%.
- revision B: **SIGNOFF PASS** (30 checks passed, the record, the frozen check with the placement of every base
  cell and the ECO goal of 84 of 250 among them): setup +36.9 ps and hold +6.5 ps, on the base's spares with local
  repair; its supply grid is the base's (own grid check).
- the 1 GHz grade: **SIGNOFF PASS** (29 checks passed, the record among them): setup +18.9 ps and hold +7.5 ps
  at 1.000 ns, 90.8 mW (16.94 mW of standard cells), cell area 8,676 um2, static drop 2.72% / 2.51%.

Every own check passed on all three, and the suite closed with `signoff: 45 passed, 0 open (pending), 0 failed` (`runs/r14_release.rst`).
The record was renewed from builds of the same flow (run M5), and R14 reproduced its figures; its three final
DEFs are byte for byte M5's. The commits after ff85bf1 change documents and run records, and add the layout
pictures and random-run power tables drawn from M5's build.

What changed from release 1.4: the register port's read word is kept through a core reset, and loads hold only
an INV or EVICT; the testbench follows the hold rule and tests both mends; the interface and the specification
state the rules that the design has; revision B's spare map takes broadcast nets from their nearest copy and the
bank kits hold more AND4 cells; a second routed pass repairs the fill bus's slew; the spare check names kits
without edits; revision B's frozen check keeps every base cell's placement and its grid is compared with the
base's; and the planned size is 48,000 cells. The constraints, the outline, the pins and their order, the macros,
the grid and the tree's structure are those of release 1.4. No ECO script or patch of release 1.4's layouts was
left without use: revision B is built by the same ECO stage on the new base. Release 1.4 stays buildable from its
own commit, b44c0d8, whose record is in its own tree; its lock check now fails on the planned size alone.

## Release 1.4

Release 1.4 is declared at commit b44c0d8. Run R13, `make signoff` on a clean checkout of that commit with an
empty build folder (55 minutes on 15 cores), ended with:

- revision A: **SIGNOFF PASS** (29 checks passed, the record among them): setup +25.1 ps and hold +9.2 ps,
  82.6 mW (15.87 mW of standard cells), cell area 8,744 um2, static drop 2.46% / 2.27%.
- revision B: **SIGNOFF PASS** (30 checks passed, the record, the frozen check and the ECO goal of 111 of
  250 among them): setup +36.3 ps and hold +7.3 ps, on the base's spares with local repair.
- the 1 GHz grade: **SIGNOFF PASS** (29 checks passed, the record among them): setup +30.9 ps and hold
  +6.2 ps at 1.000 ns, 91.2 mW (17.35 mW of standard cells), cell area 8,703 um2, static drop 2.73% / 2.52%.

Every own check passed on all three, and the suite closed with `signoff: 43 passed, 0 open (pending), 0 failed` (`runs/r13_release.rst`).
The record had been renewed from builds of the same flow before that commit (runs PW17, PW19 and PW22), and R13
reproduced its figures; its three final DEFs are byte for byte those builds'. The commits after b44c0d8 change
documents and run records, and add the layout pictures and report tables drawn from R13's build.

What changed from release 1.3: setup repair at the clock tree and the global route keeps to the cells of
failing paths; the base takes the calibrated wire estimate, keeps its input ports' buffers through every repair,
repairs slew 10% inside its limit before hold repair at the global route, and clocks its banks 55 ps ahead of
the registers, as the grade does; the base's repair aims 100 ps beyond its margin at the clock pins where
revision B adds a gate level, over the setup uncertainty that the loaded constraints give; the targeted spare
kits are placed at the median of their part of revision B's edit list, made on the placement's own netlist after
global placement, with the synchronizers put onto their first stages before them, and the spare check holds each
kit within 40 um of its edits; revision B's edit list takes a gate that carries a bank's commit read into the
load pipes alone. The power and repair reports (`make report-repair-cells`, `report-power-vcd`,
`report-power-random`, `report-power-classes`, `report-register-power`) are new. The RTL, the testbench, the
constraints, the outline, the pins and their order, the macros, the grid, the tree's structure and the locked
limits are those of release 1.3. Release 1.3 stays buildable from its own commit, 1eb63e0, whose record is in its
own tree.

## Release 1.3

Release 1.3 is declared at commit 1eb63e0. Run R12, `make signoff` on a clean checkout of that commit (90 minutes
on 15 cores), ended with:

- revision A: **SIGNOFF PASS** (29 checks passed, the record among them): setup +32.8 ps and hold +6.9 ps, 83.4
  mW, static drop 2.46% / 2.27%, with its spare cells.
- revision B: **SIGNOFF PASS** (30 checks passed, the record, the frozen check and the ECO goal of 238 of 250
  among them): setup +18.8 ps and hold +6.8 ps, on the base's spares with local repair (the fallback; the
  metal-only build stays open, above).
- the 1 GHz grade: **SIGNOFF PASS** (29 checks passed, the record among them): setup +10.7 ps and hold +7.6 ps at
  1.000 ns, 91.9 mW, static drop 2.73% / 2.52%, with its spare cells.

Every own check passed on all three, and the suite closed with `signoff: 42 passed, 0 open (pending), 0 failed`
(`runs/r12_release.rst`). The first candidate, run R11 at 1ab0241, signed off both revisions but not the grade
(`runs/r11_release.rst`); the grade's fixes are recorded in `runs/sg4_grade_tree.rst`. The commits after 1eb63e0
change run records and documents, and add the port buffer check's bad input to CI and the suite (96269ea): on a
copy of the grade's database with one input port's buffer taken out the route stage's check stops, as it does on
R11's routed grade (`ld0_req_addr[26]`), while R12's routed grade passes it. The RTL and the constraints are
those of 1eb63e0, and so was the flow until b336481 changed it for the power and area recovery (see State of main).

What changed from release 1.2: both layouts carry spare cells, placed by the flow after global placement with
their own check; the constraints are read again on the wires before each repair, which gives the grade's fill bus
inputs back the margin that hold padding took; revision B is built on the base's spares with local repair
(`ECO_STYLE=spares`), and the metal-only build, its count and the mask comparison are made beside it; in the grade,
input ports keep their buffers through every repair, the wire estimates are calibrated by the extraction rules,
and the fill bus valid's gate is an LVT cell. The RTL, the testbench, the constraints and the locked limits are
those of release 1.2. Release 1.2 stays buildable from its own commit, 3df0d46: the lock is unchanged, a clean
checkout of it passes `signoff lock`, and its `make signoff` rebuilds all three without spares, as run R10 did;
its figures are reproduced from that commit, not from this one.

## Release 1.2

Release 1.2 is declared at commit 3df0d46. Run R10, `make signoff` on a clean checkout of that commit (88 minutes
on 15 cores), ended with:

- revision A: **SIGNOFF PASS** (29 checks passed, the record among them), with release 1.1's figures.
- revision B: **SIGNOFF PASS** (30 checks passed, the record, the frozen check and the ECO goal of 227 of 250 among
  them), with release 1.1's figures.
- the 1 GHz grade: **SIGNOFF PASS** (29 checks passed, the record among them): setup +12.8 ps and hold +9.5 ps at
  1.000 ns. The grade is signed off.

Every own check passed on all three, and the suite closed with `signoff: 31 passed, 0 open (pending), 0 failed`.
What changed from release 1.1: the 1 GHz grade with its constraints, settings, sign-off configuration and targets;
the floorplan check's comparison with release 1.1's outline; the path class and detour reports; the tool scripts'
platform taken from `FLOW_HOME`; and the layout pictures drawn without wires. The base's and revision B's RTL,
constraints, flow and layouts are those of release 1.1. The first clean run, R9 at 1f714c6, failed the layout
check's bad-input step, whose baseline read its DEF as a settings file, and was stopped before its sign-off runs
(`runs/r9_release.rst`). The grade's runs are recorded in `runs/g1_grade_measure.rst` (G1) and
`runs/g2_grade_closure.rst` (G2 to G4). The commits after 3df0d46 change documents and run records, and add
the own check of more bench seeds (559c52e), which leaves the RTL, the bench, the constraints and the flow as
they are.

## Release 1.1

Release 1.1 is declared at commit 310613b. Run R8, `make signoff` on a clean checkout of that commit (46 minutes on
15 cores), ended with:

- revision A: **SIGNOFF PASS** (29 checks passed, the record among them; 5 had nothing to judge), and every own
  check passed. Its figures equal those of release 1.0.
- revision B: **SIGNOFF PASS** (30 checks passed, the record, the frozen check and the ECO goal of 227 of 250
  among them; 4 had nothing to judge), and every own check passed, the ECO cell count among them (239 of 250).
  Revision B is signed off.

The suite closed with `signoff: 22 passed, 0 open (pending), 0 failed`. What changed from release 1.0: revision
B's RTL patch keeps each bank's grant and takes the yield from registers beside the commit control; the ECO stage
applies an edit list on the base's own nets instead of splicing a new synthesis; the bench measures each contested
bank's load share (`+test=load_share`); the suite judges each sign-off step by the command's verdict; and the own
ECO count lists resized cells that also moved. Revision A's RTL, constraints, flow and layout are those of release
1.0. The commits after 310613b up to the 1 GHz grade's work changed documents and run records only. The runs that
led there are recorded in `runs/e7_directed_eco.rst` (E7 to E15) and `runs/r7_release.rst` (R7, R7r, R8).

The locked limits now include the 1 GHz grade's, so a clean checkout of 310613b fails its lock check on the missing
limits file alone. Release 1.1's figures are reproduced from the release 1.2 commit, whose `make signoff` rebuilds
both revisions with their record checks.

## Release 1.0

Release 1.0 is declared at commit c9d8c08. Run R6, `make signoff` on a clean checkout of that commit (63 minutes on
15 cores), ended with:

- revision A: **SIGNOFF PASS** (29 checks passed, the record among them; 5 had nothing to judge), and every own check
  passed. Revision A is signed off.
- revision B: **SIGNOFF OPEN** (28 checks passed; slack and goals open, both on the pending list), with every own
  check passed but the ECO cell count, which is listed too. Revision B is not signed off: it misses setup by 83 ps
  and changes more cells than the ECO plan allows.

The suite closed with `signoff: 19 passed, 1 failed`, the failure being revision B's cell count. Its bad input (251
moved cells) was run by hand on the same build and refused; it is a step of its own since b2913c5. The commits
after c9d8c08 change documents, run records and that step of the suite only.

## Netlist freeze

The base netlist and layout were frozen at commit 6f99b79 (run R5): revision B's ECO starts from the base database
that make builds from it. The freeze was lifted from 9a2259b on for the spare cells alone, with the constraints
read again on the wires that came with them (96055b8, 22d23f2), and is set again at the release 1.3 commit,
1eb63e0, whose base R12 built byte for byte as R11 did. Later changes to the base need a reason from a report, a
review or a failing test. It was lifted from b336481 on for the power and area recovery, whose reason was the
recovery's power and area targets (runs PW1 to PW22), and is set again at the release 1.4 commit, b44c0d8, whose
base R13 built as run PW19 did. It was lifted from c854fad on for the RTL mends of release 1.5, and is set again at
the release 1.5 commit, ff85bf1, whose base R14 built as run M5 did. Later changes to the base need a reason
from a report, a review or a failing test.

## Building

Everything is rebuilt from the checkout by make. `build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: lock, design, bench, coverage and mutants; synthesis and the flow through placement; the flow check on the placed database; equivalence of the placed netlist with the RTL; the early sign-off on the placed DEF; the floorplan and spare checks and their bad inputs; the revision B reserve's constraints case; the grade's port buffer check and its bad input; the four-state reset check on the RTL and the placed netlist, and its bad inputs; the pin order table against its generator; revision B's patched sources, bench, four-state check and their bad inputs; fourteen more seeds of the random run and a mutant that they must catch; the 1 GHz grade's synthesis and placement, with its flow, floorplan and equivalence checks and its early sign-off |
| `make signoff` | both revisions and the 1 GHz grade from a clean checkout: the routed base and its views, the scan shift simulation, the four-state reset check, the layout, clock-tree, supply-point and spare checks with their bad inputs and the whole sign-off run in both modes; then revision B by ECO on that base's spares, its views, cell count, spare and grid checks, equivalence, scan shift, reset and clock checks and its own whole sign-off run, and the metal-only build with its count, spare and grid checks and mask comparison and their bad inputs; and the grade's views, floorplan, scan shift, reset, equivalence, layout, clock, supply, spare and port buffer checks and its whole sign-off run, which starts once the base's has ended |
| `make views` | synthesis and the whole flow of the base to GDS, with the hand-off views in `build/flow/final` |
| `make grade-views`, `make grade-TARGET` | the 1 GHz grade to GDS with its views in `build/grade_1ghz/flow/final`, or any target of the base on the grade (`grade-place`, `grade-signoff-run`, `grade-check-layout`) |
| `make eco-views` | revision B by ECO on the base's spares, with its hand-off views in `build/eco/flow/final` (`ECO_STYLE=directed` builds it as in release 1.1, without spares) |
| `make eco-metal`, `make eco-metal-masks` | revision B as a metal-only change in `build/eco_metal` (timing not closed), and the comparison of its GDS with the base's layer by layer |
| `make eco-check-grid`, `make eco-metal-check-grid` | revision B's supply grid against the base's, wire for wire, and its feed points against the generated ones, with a cut strap as the bad input |
| `make check-spares`, `make eco-check-spares` | the spare cells of the base (or the grade with `grade-`) and of revision B against the spare table, and on a base each targeted kit within 40 um of its edits |
| `make bench`, `make bench-b` | the twelve testbench runs on the base RTL, and on revision B's patched RTL |
| `make bench-seeds`, `make bench-seeds-case` | fourteen more seeds of the random run, and the snoop timeout mutant that they must catch |
| `make model` | the protocol models, the pipeline model in both revisions (needs Debian's `rumur`; outside CI) |
| `make synth`, `make place`, `make cts`, `make route` | the flow up to a stage; each stage restarts from the saved database of the one before when its inputs change |
| `make report-growth`, `make report-congestion` | cell growth by class, and global-route congestion by area, layer and bus, of a finished build |
| `make report-paths`, `make report-detours` | the worst setup path of each endpoint by path class with its macro, cell and wire delay (`PATHS_DB` names the database), and the routed length of the worst paths' nets against the half-perimeter of their pins |
| `make report-power-vcd`, `make report-power-random`, `make report-power-classes`, `make report-register-power` | the random run's port dump, the routed block's standard-cell power at TT on it by class of cell (`POWER_DB`, `POWER_SDC` and `POWER_VCD` name the inputs), and the same beside the sign-off workload's table (`POWER_SIGNOFF_TABLE`), and the registers' share of that table by unit and clock |
| `make picture` | pictures of the placed and the routed block |

The project needs the `signoff` command for sign-off, Verilator, OpenROAD, KLayout's Python module, ImageMagick's
`convert`, the ASAP7 platform of OpenROAD-flow-scripts, Python 3, `patch`, and the four design tools named in
[tools/README.rst](tools/README.rst), which lists their versions and which one runs each step. The protocol
models need `rumur` (`apt-get install rumur`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, and `rtl/models/` with the simulation models of both macros |
| `tb/` | the testbench, its reference model and the four-state reset testbench |
| `model/` | the Murphi message and pipeline models |
| `constraints/` | SDC for the functional and scan-shift modes, for the base and the 1 GHz grade |
| `flow/` | the layout scripts (setup, floorplan, pins, grid, placement, scan, clock tree, fill-bus rule, routing, views, the ECO stage, reports, checks) and their make includes, with the 1 GHz grade's settings in `grade_1ghz.mk` |
| `tools/` | everything that names the design tools |
| `scripts/` | own checks (floorplan, layout, flow, scan shift, reset check, spare cells, ECO cell count, mask layers), generators (pin order, supply points, revision B's ECO edit list and its map onto the spares), report tables, the GDS merge and the CI and sign-off driver |
| `signoff/` | sign-off configurations of both revisions, the metal-only build and the 1 GHz grade, locked limits, the chip grid's supply points, pending items |
| `eco/` | revision B's RTL and testbench patches and their make include |
| `doc/` | specification, interface, integration notes, pin order table, protocol models, design review, layout pictures |
| `runs/` | the run table and a record of each run that decided something |
| `tests/cases/` | bad inputs that the own checks must reject |
