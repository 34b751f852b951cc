# Swiftlet-STB

Swiftlet-STB is the early-commit store buffer and 64 KiB four-way L1 data array of one core of a weakly ordered
server chip. Retired stores wait in a queue of 64 entries (address, byte mask and epoch in flops, data in two
64x64 register-file macros) and commit early into sixteen 256x128 single-port banks by read-modify-write. Two load
ports serve 128-bit words to the tag pipeline in four cycles. The L2 snoops, fills and evicts lines over a
credit-based channel, and a snoop that meets unordered stores is held and answered late, or NACKed at a
programmable timeout. A 16-entry acquire table replays load-acquires whose lines leave. The fetch team's 288-bit
fill bus crosses the block with its two pipeline stages. The block is built flat on ASAP7 for 900 MHz at SS,
0.63 V, 100 C.

![Routed block, runs R3 and R4](doc/layout.png)

The routed block of runs R3 and R4 (the same layout), drawn by `make picture`, scaled to 900 pixels and reduced to 32 colours: the banks in two rows
with their read pins toward the central channel, the store-data macros at the west edge, the logic in the west
region and the central channel, and the signal and clock wires over all of it.

## Targets and results

Figures are from run R4, `make signoff` on a clean checkout of commit 29767e1, unless a row names another run.
Its layout is identical to that of run R3 (8242a01), since every stage runs at a fixed thread count. Figures on
paths through the macros rest on the kit's typical-only macro views, derated by 10%, and are estimates. The
sign-off command's verdict of R4 is **SIGNOFF PASS** (29 checks passed, 5 had nothing to judge). Two targets
that the project's own checks measure are missed, register skew and utilization after routing, so those two
stay open in `signoff/pending`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS | 1.111 ns, setup uncertainty 30 ps, 5% OCV | setup WNS +17.9 ps (functional, SS); +263.7 ps in shift | R4 | met |
| Hold at every corner | uncertainty 8 ps | WNS +9.2 ps at FF, both modes | R4 | met |
| Port budgets and clocks | the specification's input and output delays, port registers near the mean arrival | sdc 21 of 21, constrained 19 of 19, clocks 16 of 16 items | R4 | met |
| Stores per kcycle | at least 990 | 1000 | R4 (bench) | met |
| Loads per kcycle | at least 1980 | 2000 | R4 (bench) | met |
| Load data latency | within 4 cycles | 4 (sampled 3 edges after capture) | R4 (bench, `test=latency`) | met |
| Snoop response latency | within 4 cycles unless held | 4 | R4 (bench, `test=latency`) | met |
| Cells | about 48,000 | 48,533 synthesized (sign-off's count; 48,551 by synthesis); 72,213 placed with scan, clock tree, hold and repair buffers | R4 | met |
| Outline | rectangle 1.5:1, 52% utilization | core 293.76 x 196.56 um (1.494:1), 51.5% for the frozen netlist; 57.5% after routing | R4 | met at freeze; the routed bound is open |
| Macro area | at least 22,939 um2 | 22,939.8 um2 (16 banks, 2 store-data macros) | R4 (goals) | met |
| Pin sides and macro orientation | LSU west, L2 and register port east, fill bus north to south; pins facing their channels | 1,613 of 1,613 pins on their edge, all 18 macros as planned | R4 (own check) | met |
| Signal layers | M1 to M7 | no signal or clock wire above M7 (routing check, top layer M7) | R4 | met |
| Routing | no marker, open or short | routing 5 of 5 items, 0 router markers | R4 | met |
| DRC | no rule class beyond a stock block's | none beyond the stock classes, on 126 of the die's 630 windows | R4 | met |
| LVS | every pin and port on its net | lvs 7 of 7 items (metal traced to cell pins, macros as black boxes) | R4 | met |
| Static IR drop | 3% per rail, 3.5 mW a bank, 1.5 mW a store-data macro | 1.08% (7.6 mV), fed at the M7 pins | R4 | met (estimate: macro power) |
| Power | reported | 86.2 mW on the workload at 900 MHz, 66.8 mW of it in the macros | R4 | estimate |
| Vt mix | SLVT at most 35% of cells | SLVT 0.2%, LVT 35.2%, RVT 64.6% | R4 (own check) | met |
| Clock tree | macros about 50 ps early, bounded skew, own tree for `reg_clk` | macros lead by 38.7 to 59.5 ps at SS and 11.5 to 35.0 ps at FF; register skew 59.8 ps at SS and 44.2 ps at FF against 40 ps; `reg_clk` skew 3.9 ps | R4 (own check) | skew open |
| Scan | 17 chains, none mixing clocks | 16 chains of 547 or 548 flops on `clk`, one of 34 on `reg_clk`; a shift through every chain passes and a cut chain fails | R4 (own check) | met |
| Equivalence | final netlist equal to the RTL | equiv 6 of 6 and rtl 6 of 6 items, with `scan_en` low | R4 | met |
| Crossings | every crossing listed and built as listed | 10 of 10 items | R4 | met |
| Testbench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | 16 of 16 bench items; 99.7% lines, 99.3% branches; 100% and 95% of mutants; gate simulation 24 of 24 items | R4 | met |
| Reset state | no control output unknown after reset | four-state check passes on the RTL and on the final netlist | R4 (own check) | met |

## What is closed and what is open

Closed: the specification, interface, integration notes and review table (doc/), the two protocol models, the
full RTL at full size, the self-checking testbench with its twelve runs, constraints for both modes, and the
flow from synthesis through scan, floorplan, grid, placement, clock tree, global and detailed routing, fill and
the GDS merge, with the hand-off views. `make signoff` rebuilds all of it from a clean checkout and runs the own
checks and the whole sign-off command in both modes.

Run R3, the first whole sign-off run on a clean checkout (8242a01), passed 28 of the command's checks and failed
only the record check, because `runs/signoff.csv` did not exist yet. A run with `--record` on the same build
wrote it. Run R4 repeated `make signoff` on a clean checkout of 29767e1 and ended with SIGNOFF PASS, and the
suite closed with `signoff: 8 passed, 2 failed`, the two being the own misses below. The run records are in
`runs/`.

The block is built flat as one level, so there is no flat timing across a hierarchy to check. The kit's
technology LEF states no antenna rules, so the antenna check and the router's antenna step have nothing to
judge, and the platform has no metal density rules, so fill means filler and decap cells in the rows.

The mutant check leaves one control survivor, `new_valid` stuck at 1 in the queue's `new_onehot`. It only
writes the fields of the free tail entry in cycles without an accept, and the accept clears them, so no port
can show it.

Open, each with its figure in `signoff/pending`:

- Register skew after routing is 59.8 ps at SS and 44.2 ps at FF, above the 40 ps that the tree is built to.
  The tree meets 32.4 ps on placement estimates. Routing adds the rest in the store queue, and a tighter bound
  made it worse (run K3).
- Utilization after routing is 57.5% of the core, above the 57.2% that the 52% outline and its 10% growth
  allowance give. About 7,900 hold buffers and the repair buffers added 3,200 um2 to synthesis's 6,789 um2.
- The plan's east region is left to the placer, which pulls its units west (run P1e).
- Global routing starts from about 74,000 tracks of overflow over the banks and ends with none, after detours.
  Small changes upstream can tip it: one rebuild started from 141,000 tracks and ended 38 ps short of setup
  after routing (run R2). The margin over the banks is thin.
- The shift mode's crossings are not searched by the sign-off command (it notes that shift only shifts the
  chains), so its reset entry judges nothing.

## RTL freeze

The RTL is frozen at commit 821f4b1. Later RTL changes need a reason from a report, a review or a failing test.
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

## Building

Everything is rebuilt from the checkout by make. `build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: lock, design, bench, coverage and mutants; synthesis and the flow through placement; the flow check on the placed database; equivalence of the placed netlist with the RTL; the early sign-off on the placed DEF; the floorplan check and its bad inputs; the four-state reset check on the RTL and the placed netlist, and its bad inputs |
| `make signoff` | the routed block and its views, the scan shift simulation, the four-state reset check, the layout and clock-tree checks with their bad inputs, and the whole sign-off run in both modes (about an hour on 15 cores) |
| `make views` | synthesis and the whole flow to GDS, with the hand-off views in `build/flow/final` |
| `make bench` | the twelve testbench runs on the RTL |
| `make model` | the two protocol models (needs Debian's `rumur`; outside CI) |
| `make synth`, `make place`, `make cts`, `make route` | the flow up to a stage; each stage restarts from the saved database of the one before when its inputs change |
| `make picture` | pictures of the placed and the routed block |

The project needs the `signoff` command for sign-off, Verilator, OpenROAD, KLayout's Python module, ImageMagick's
`convert`, the ASAP7 platform of OpenROAD-flow-scripts, Python 3, and the four design tools named in
[tools/README.rst](tools/README.rst), which lists their versions and which one runs each step. The protocol
models need `rumur` (`apt-get install rumur`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, and `rtl/models/` with the simulation models of both macros |
| `tb/` | the testbench, its reference model and the four-state reset testbench |
| `model/` | the Murphi message and pipeline models |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | the layout scripts (setup, floorplan, grid, placement, scan, clock tree, routing, views, checks) and their make includes |
| `tools/` | everything that names the design tools |
| `scripts/` | own checks (floorplan, layout, flow, scan shift, reset check), the GDS merge and the CI and sign-off driver |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, integration notes, protocol models, design review, layout picture |
| `runs/` | the run table and a record of each run that decided something |
| `tests/cases/` | bad inputs that the own checks must reject |
