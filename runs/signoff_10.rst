Duplicate tag check without an assertion for each pair
======================================================

The check that no two valid tags of ``txd_tags`` hold one group (design review row 1) was an assertion inside two
loops, one for each of the 2,016 pairs of slots. The simulator tests whether assertions are on before each of them
and evaluates each as a chain of branches, and a profile of ``evict`` had put 43% of its samples there
(``runs/signoff_9.rst``). Commit ``aa2f819`` replaced it with a function that compares every pair without a branch
and returns the first pair that holds one group, and a single assertion on the function's result that names that
pair. The condition judged in each cycle is the same. Only the assertion calls the function, so synthesis makes no
logic of it.

Bench time
----------

We built the bench in scratch folders with the command line of the sign-off's bench check and ran the twelve runs
one after another, with little else on the machine, for each form of the check:

.. list-table::
   :header-rows: 1

   * - build
     - runs together (s)
     - ``evict`` (s)
   * - commit 0cef8b0, an assertion for each pair
     - 34.7
     - 7.9
   * - no duplicate check at all (probe, not kept)
     - 16.6
     - 3.3
   * - commit aa2f819, one search and one assertion
     - 22.2
     - 4.4

In a probe that let a tag write set the valid bits of both slots of an even and odd pair, the new assertion fired in
``misses`` at 622 ns with ``txd_tags: slots 0 and 1 hold the same group``, in both simulators.

The sign-off check ``signoff run -j 6 signoff/txd.toml --only bench,mutants,coverage --out
build/signoff_runs/bmc_aa2f819`` passed all three in 6 minutes 51 seconds, with other jobs on the machine. The runs
took 26.1 s together by the simulator's own wall times (``evict`` 6.0 s). Coverage is 99.507% of lines (808 of 812)
and 99.115% of branches (336 of 339), with the same four lines and three branches uncovered as in ``release8``, which
counted 799 of 803 lines and 337 of 340 branches. The mutant check caught 30 of 30 and 20 of 20 control mutants.

Same layout
-----------

Synthesis of commit ``aa2f819`` (``make synth`` into a scratch folder) wrote the netlist with the SHA-256
``94133a04...``, the netlist of ``038807b``. ``make gds`` with ``BUILD`` set to a new, empty folder (run
``rebuild_aa2f819``) took 6 minutes 6 seconds at 8 threads and wrote the DEF, netlist, SPEF and database of ``route-9`` bit for
bit (``e07bcbec...``, ``1d5e896f...``, ``9e36aaca...``, ``3cbbe1cb...``). Its GDS differs in its time stamps only, and
KLayout's layout compare found the same cells and geometry as in the GDS that ``release8`` read.

DRC windows
-----------

The DRC check runs the deck on 84 of the die's 416 windows, and ``--seed`` draws others. Seeds 16 to 21 ran on
``route-9``, two at a time, each as ``signoff run -j 4 signoff/txd.toml --only drc --seed N --out
build/signoff_runs/drc9_seedN``, in 26 to 34 minutes a seed. Every draw passed its 3 items with no violation, and
41,389 to 43,064 markers lay in the 12 or 13 rules that stock blocks break too.

Each window's GDS holds the shapes that touch the window. A scratch script, not committed, placed each window on the
26 x 16 grid by the centre of the box around its shapes smaller than 2 um, which gives 84 distinct windows in each of
the seven draws. The centre of the V1 shapes, used in ``runs/signoff_5.rst``, gives 82 for the default draw and moves
seven of its windows into cells that the map there shows as never drawn, since a window that lies partly over an SRAM
has its vias on one side. The 274 windows counted there are therefore approximate. The default draw of ``release8``
and seeds 16 to 21 cover 250 windows, and together with the map of ``runs/signoff_5.rst`` about 309. The windows never
drawn lie mostly in the south strip, over the SRAM columns and in the outermost columns. The map of the seven draws
has north at the top (``#`` drawn, ``.`` never drawn)::

    ..###############..####...
    ...####################.#.
    ..############.######.###.
    .################..##.###.
    .#######..######....#####.
    .#####....####.##..####.#.
    .#####....###..#...######.
    .######..#.##.##...###.###
    #####.....##...#....######
    .###.....#######....#####.
    .#####.#..######....####..
    .#####....######..#.####..
    ####.#..#.#####..##..##...
    ..........#######.........
    .#.......###..##...#......
    .....#..#####.#####.....#.
