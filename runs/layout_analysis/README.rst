Layout analysis of the released builds
======================================

These scripts read the routed databases of release 1.0 (run N) and release
1.1 (run P) and give the setup, hold, clock-tree, power and feed-through
figures that release 1.2 is planned from. They only read the build folders.
``RELEASE_1_0_BUILD`` and ``RELEASE_1_1_BUILD`` name the two build folders.
Release 1.1's folder also holds the rebuilt release 1.0 levels, with the
ECO'd top under ``eco/``. The wrappers run every session from the project
root on two threads with the flow's ``FLOW_HOME``, and each study writes to
``build/layout_analysis/<study>`` unless ``ANALYSIS_OUT`` names another
folder. In the table, scripts are named from this folder and their file
arguments from the study's output folder. The SPEF and flat-design readers
that several studies share are in ``common/``.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Study
     - Commands
     - Output
   * - setup
     - ``setup/run_one.sh n_route $RELEASE_1_0_BUILD manuka_rast 5_route.odb 5_eco.spef flow``

       ``setup/split_paths.py reports/n_route/flow_paths.txt --endpoints reports/n_route/flow_endpoints.tsv``
     - ``reports/n_route/`` holds the worst paths by group and every
       endpoint within 60 ps, also with the test controls held. The split
       prints the 20 worst endpoints by unit, depth, cell, wire and skew.
   * - hold
     - ``hold/run_all.sh``, ``hold/run_buffers.sh``, ``hold/run_latency.sh``

       ``hold/hold_groups.py reports --stages reports/stages.tsv > reports/summary.md``
     - ``reports/<design>_<mode>.paths.rpt`` with every hold path under
       10 ps at FF, ``.buffers.rpt`` with the path through each hold buffer,
       ``reports/stages.tsv`` and ``logs/latency_*.log``. The summary groups
       paths and buffers by cause.
   * - clock
     - ``clock/run.sh $RELEASE_1_0_BUILD <level> <mode>`` for both levels in
       func and shift

       ``clock/clock_report.py data $RELEASE_1_0_BUILD > tables.md``
     - ``data/<level>_<mode>_{sinks,cells,ends}.tsv`` with the stage delays
       of every clock sink, the clock cells and the path ends by group. The
       tables give insertion delay by stage and skew and OCV by path group.
   * - power
     - ``power/run_split.sh $RELEASE_1_1_BUILD workload r10``

       ``power/power_classes.py --build $RELEASE_1_1_BUILD --tables r10 --window workload``

       ``power/register_banks.py --saif $RELEASE_1_1_BUILD/checks/power/workload.saif --tables r10 --cycles 269729``
     - ``r10/workload_{instances,clock_pins}.tsv``. The classes give
       standard-cell power by class and level at TT, and the banks give
       register clock-pin power against how often each bank loads.
   * - feed
     - ``feed/run_fanout.sh $RELEASE_1_0_BUILD <stage>.odb placement|<spef> <clocks built> <controls freed> <name>``
       for each stage, with ``FEED_CORNERS="ss ff"`` at ``6_final``

       ``feed/fanout_table.py fanout_*.log``

       ``feed/feed_synth.py $RELEASE_1_0_BUILD/manuka_rast/1_synth.v``
     - ``<name>.log`` with the worst slacks, every net over 64 loads and the
       seven enable trees of the feed-through. The table compares them by
       stage.

The same wrappers run the side sessions. ``SETUP_SCRIPT=path_nets.tcl``
lists the routed nets of chosen paths, ``CLOCK_SCRIPT`` runs
``derate_slew.tcl`` or ``gate_location.tcl`` (with ``GATE_STAGE``), and
``FEED_SCRIPT`` runs ``calibrate.tcl`` (with ``FEED_ORDER`` set to
``stage`` or ``signoff``) or ``gpl_fanout.tcl`` (with ``FEED_GPL_LIMIT``).
The global placement session takes about 20 minutes. ``power/run_level.sh``
times one level with sign-off's own activity. ``feed/spare_dump.tcl``
runs with ``SPARE_DB`` and ``SPARE_OUT`` on the ECO'd top and on the
partition, and ``feed/spare_reach.py`` reads both dumps.

Run K's partition views are gone, so its top is timed through a folder that
links its own ``manuka_rast`` and run N's ``tile_renderer``.

``common/gds_dates.py A.gds B.gds`` checks that two GDS files differ only
in the date fields of their headers, and ``hold/hold_chains.tcl`` (with
``HOLD_DB``) counts a database's hold buffers and those driven by a cell
other than a hold buffer.
