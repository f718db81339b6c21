Worst paths at each level, mode and corner
==========================================

The tables below are the five worst paths of the whole sign-off runs of
``signoff-release.rst`` (tile sign-off 6 and top sign-off 6, layouts of
commit 68ee90a), for setup at SS and hold at SS and FF in each mode. They
were written by ``scripts/worst_paths.py`` from each run's
``timing/MODE/CORNER/sta.tsv``, which lists every endpoint's worst slack and
start point. Each path has a class: register to register, with the units at
both ends; port; macro, where a hardened tile or an SRAM is at one end; or
crossing, between ``clk_core`` and ``clk_fab``. Hold between the clocks is
not timed, since each crossing ends at a synchronizer or behind a
synchronized pointer. The line under each table gives the worst slack of
every class present.

What limits each class, and the next fix
----------------------------------------

Tile:

- Register to register, setup. The quadratic evaluator's last stage (from
  ``first_order2`` to ``area``, a multiply and add) and the stepper's walk
  arithmetic come within 2 ps of each other at +42.9 ps. Both are logic
  depth on the 1 ns cycle. The next fix would be SLVT on those cones, which
  are 4.3% SLVT against the 25% allowed, before any change of the pipeline.
- Register to register, hold. The five worst at FF are scan shift paths
  (QN to SI) in the stepper, drain, chain port and prefix, at the 12 ps that
  the tile's ECO restores on extracted wires, read 0.6 ps lower here. The
  next fix is the top's chain order, clock gate by clock gate, in the tile's
  stitching too, which would take most of the tile's 1,092 scan hold
  buffers out.
- Port. Setup is set by the north write-data outputs (+59.8 ps against the
  650 ps output budget) and hold by the scan inputs (+14.1 ps at FF). No fix
  is needed.

Top:

- Port, setup. The scan inputs carry 500 ps of input delay in the
  functional mode, and a chain now starts at the first flop of its first
  clock group, which can lie up to a chain's share of the row away from its
  port, placed before the chains were stitched. The worst is +119.1 ps. The
  next fix is to place each chain's ports after stitching, under its first
  and last flops. ``ser_tready`` to the join's skid gate is +133.0 ps.
- Register to register, setup. The FIFO's read pointer into the 8:1,
  133-bit read select (+160.8 ps). A one-hot read select held in registers
  would take a level out, but nothing asks for it.
- Macro, setup. Tile 7's ``gray_valid`` into lane 7's credit counter
  (+163.5 ps) and the register files' write mask (+378.2 ps), both within
  the tile's own port budgets.
- Crossing, setup. FIFO words into the read register against the 1 ns
  bound of the crossing (+722.4 ps).
- Register to register, hold. At FF the worst are scan shift paths in the
  bank write-data register, the loader and a lane FIFO, at the ECO's 10 ps
  (+11.6 ps). At SS they keep over 32 ps.
- Port and macro, hold. The fabric inputs into the receiver's register
  (+18.9 ps at FF) and the bank SRAMs' 50 ps input hold (+24.3 ps), then
  the tiles' reset pins (+26.1 ps).

Paths
-----

rast_tile, setup at SS, functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Class
     - Start
     - End
   * - +42.9
     - register to register (evaluators to evaluators)
     - ``u_front.g_quad[0].u_quad.first_order2[0]$_DFF_P_/QN``
     - ``u_front.g_quad[0].u_quad.area[30]$_DFF_P_/D``
   * - +44.2
     - register to register (stepper to stepper)
     - ``u_front.u_stepper.walk_last$_SDFFE_PP0P_/QN``
     - ``u_front.u_stepper.walk_x[18]$_DFFE_PP_/D``
   * - +44.5
     - register to register (evaluators to evaluators)
     - ``u_front.g_quad[0].u_quad.first_order2[0]$_DFF_P_/QN``
     - ``u_front.g_quad[0].u_quad.area[31]$_DFF_P_/D``
   * - +44.6
     - register to register (stepper to stepper)
     - ``u_front.u_stepper.column_quad_first[10]$_DFFE_PP_/QN``
     - ``u_front.u_stepper.span_last$_SDFF_PP0_/D``
   * - +45.0
     - register to register (stepper to stepper)
     - ``u_front.u_stepper.row_top[0]$_DFFE_PP_/QN``
     - ``u_front.u_stepper.column_distance[19]$_DFFE_PP_/D``

Worst of each class: register to register +42.9 ps; port +59.8 ps.

rast_tile, setup at SS, shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Class
     - Start
     - End
   * - +7643.6
     - port
     - ``chain_out_ready``
     - ``u_chain_port.chain_out_data[45]$_DFFE_PP_/D``
   * - +7644.6
     - port
     - ``chain_out_ready``
     - ``u_chain_port.chain_out_data[43]$_DFFE_PP_/D``
   * - +7644.7
     - port
     - ``chain_out_ready``
     - ``u_chain_port.chain_out_data[42]$_DFFE_PP_/D``
   * - +7645.0
     - port
     - ``chain_out_ready``
     - ``u_chain_port.chain_out_data[9]$_DFFE_PP_/D``
   * - +7645.0
     - port
     - ``chain_out_ready``
     - ``u_chain_port.chain_out_data[3]$_DFFE_PP_/D``

Worst of each class: port +7643.6 ps; register to register +9042.9 ps.

rast_tile, hold at SS, functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Class
     - Start
     - End
   * - +28.4
     - register to register (merge to merge)
     - ``u_merge.written_word[2][95]$_DFF_P_/QN``
     - ``u_merge.mem_wdata[95]$_SDFF_PP0_/SI``
   * - +29.0
     - register to register (drain to merge)
     - ``u_drain.stage_address[1][4]$_DFF_P_/QN``
     - ``u_merge.mem_raddr[11]$_DFF_P_/SI``
   * - +29.4
     - register to register (setup to setup)
     - ``u_front.u_setup.top1[1]$_DFFE_PP_/QN``
     - ``u_front.u_setup.out_top_x[37]$_DFFE_PP_/SI``
   * - +30.1
     - register to register (setup to setup)
     - ``u_front.u_setup.top1[15]$_DFFE_PP_/QN``
     - ``u_front.u_setup.top1[11]$_DFFE_PP_/SI``
   * - +30.3
     - register to register (prefix to prefix)
     - ``u_front.u_prefix.merge_linear[2]$_DFF_P_/QN``
     - ``u_front.u_prefix.delay_span[5]$_DFF_P_/SI``

Worst of each class: register to register +28.4 ps; port +34.8 ps.

rast_tile, hold at SS, shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Class
     - Start
     - End
   * - +28.4
     - register to register (merge to merge)
     - ``u_merge.written_word[2][95]$_DFF_P_/QN``
     - ``u_merge.mem_wdata[95]$_SDFF_PP0_/SI``
   * - +29.0
     - register to register (drain to merge)
     - ``u_drain.stage_address[1][4]$_DFF_P_/QN``
     - ``u_merge.mem_raddr[11]$_DFF_P_/SI``
   * - +29.4
     - register to register (setup to setup)
     - ``u_front.u_setup.top1[1]$_DFFE_PP_/QN``
     - ``u_front.u_setup.out_top_x[37]$_DFFE_PP_/SI``
   * - +30.1
     - register to register (setup to setup)
     - ``u_front.u_setup.top1[15]$_DFFE_PP_/QN``
     - ``u_front.u_setup.top1[11]$_DFFE_PP_/SI``
   * - +30.3
     - register to register (prefix to prefix)
     - ``u_front.u_prefix.merge_linear[2]$_DFF_P_/QN``
     - ``u_front.u_prefix.delay_span[5]$_DFF_P_/SI``

Worst of each class: register to register +28.4 ps; port +34.8 ps.

rast_tile, hold at FF, functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Class
     - Start
     - End
   * - +11.4
     - register to register (stepper to stepper)
     - ``u_front.u_stepper.column_code[1]$_DFFE_PP_/QN``
     - ``u_front.u_stepper.issue_code[1]$_DFF_P_/SI``
   * - +11.4
     - register to register (drain to drain)
     - ``u_drain.read_word[38]$_DFF_P_/QN``
     - ``u_drain.read_word[35]$_DFF_P_/SI``
   * - +11.5
     - register to register (stepper to stepper)
     - ``u_front.u_stepper.row_code[0]$_DFFE_PP_/QN``
     - ``u_front.u_stepper.walk_code[0]$_DFFE_PP_/SI``
   * - +11.6
     - register to register (chain port to chain port)
     - ``u_chain_port.east_spare_data[11]$_DFFE_PP_/QN``
     - ``u_chain_port.east_spare_data[42]$_DFFE_PP_/SI``
   * - +11.6
     - register to register (prefix to prefix)
     - ``u_front.u_prefix.delay_linear_area[33]$_DFF_P_/QN``
     - ``u_front.u_prefix.delay_quad_start[5]$_DFF_P_/SI``

Worst of each class: register to register +11.4 ps; port +14.1 ps.

rast_tile, hold at FF, shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Class
     - Start
     - End
   * - +11.4
     - register to register (stepper to stepper)
     - ``u_front.u_stepper.column_code[1]$_DFFE_PP_/QN``
     - ``u_front.u_stepper.issue_code[1]$_DFF_P_/SI``
   * - +11.4
     - register to register (drain to drain)
     - ``u_drain.read_word[38]$_DFF_P_/QN``
     - ``u_drain.read_word[35]$_DFF_P_/SI``
   * - +11.5
     - register to register (stepper to stepper)
     - ``u_front.u_stepper.row_code[0]$_DFFE_PP_/QN``
     - ``u_front.u_stepper.walk_code[0]$_DFFE_PP_/SI``
   * - +11.6
     - register to register (chain port to chain port)
     - ``u_chain_port.east_spare_data[11]$_DFFE_PP_/QN``
     - ``u_chain_port.east_spare_data[42]$_DFFE_PP_/SI``
   * - +11.6
     - register to register (prefix to prefix)
     - ``u_front.u_prefix.delay_linear_area[33]$_DFF_P_/QN``
     - ``u_front.u_prefix.delay_quad_start[5]$_DFF_P_/SI``

Worst of each class: register to register +11.4 ps; port +14.1 ps.

rast_core, setup at SS, functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Class
     - Start
     - End
   * - +119.1
     - port
     - ``scan_in[62]``
     - ``u_collector.u_join.u_out_buffer.g_entry[0].word[226]$_DFF_P_/SI``
   * - +125.3
     - port
     - ``scan_in[57]``
     - ``u_broadcaster.u_out_buffer.g_entry[0].word[105]$_DFF_P_/SI``
   * - +131.6
     - port
     - ``scan_in[56]``
     - ``u_fifo.read_data[45]$_DFF_P_/SI``
   * - +133.0
     - port
     - ``ser_tready``
     - ``u_collector.u_join.u_out_buffer.g_entry[2].u_gate.u_icg/ENA``
   * - +153.4
     - port
     - ``scan_in[58]``
     - ``u_loader.part_end[6]$_DFFE_PP_/SI``

Worst of each class: port +119.1 ps; register to register +160.8 ps; macro (tile) +163.5 ps; macro (SRAM) +378.2 ps; crossing +722.4 ps.

rast_core, setup at SS, shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Class
     - Start
     - End
   * - +722.4
     - crossing
     - ``u_fifo.g_entry[0].word[50]$_DFF_P_/QN``
     - ``u_fifo.read_data[50]$_DFF_P_/D``
   * - +754.9
     - crossing
     - ``u_fifo.g_entry[1].word[128]$_DFF_P_/QN``
     - ``u_fifo.read_data[128]$_DFF_P_/D``
   * - +761.7
     - crossing
     - ``u_reset_ctrl.request$_DFFE_PP_/QN``
     - ``u_reset_ctrl.u_sync_request.meta$_DFF_P_/D``
   * - +767.9
     - port
     - ``rst_fab_n``
     - ``u_reset_ctrl.u_sync_pins_fab.meta[0]$_DFF_P_/D``
   * - +768.6
     - crossing
     - ``u_fifo.g_entry[0].word[6]$_DFF_P_/QN``
     - ``u_fifo.read_data[6]$_DFF_P_/D``

Worst of each class: crossing +722.4 ps; port +767.9 ps; register to register +9160.8 ps; macro (tile) +9163.5 ps; macro (SRAM) +9378.2 ps.

rast_core, hold at SS, functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Class
     - Start
     - End
   * - +32.5
     - register to register (bank wrapper to bank wrapper)
     - ``u_bank0.data_pin[70]$_DFF_P_/QN``
     - ``u_bank0.data_pin[53]$_DFF_P_/SI``
   * - +33.0
     - register to register (bank wrapper to bank wrapper)
     - ``u_bank0.data_pin[63]$_DFF_P_/QN``
     - ``u_bank0.data_pin[69]$_DFF_P_/SI``
   * - +33.4
     - register to register (FIFO to FIFO)
     - ``u_fifo.g_entry[3].word[115]$_DFF_P_/QN``
     - ``u_fifo.g_entry[3].word[113]$_DFF_P_/SI``
   * - +35.5
     - register to register (bank wrapper to bank wrapper)
     - ``u_bank0.data_pin[71]$_DFF_P_/QN``
     - ``u_bank0.data_pin[75]$_DFF_P_/SI``
   * - +35.5
     - register to register (join to join)
     - ``u_collector.u_join.u_out_buffer.g_entry[2].word[192]$_DFF_P_/QN``
     - ``u_collector.u_join.u_out_buffer.g_entry[2].word[163]$_DFF_P_/SI``

Worst of each class: register to register +32.5 ps; port +38.1 ps; macro (tile) +76.1 ps; macro (SRAM) +99.3 ps.

rast_core, hold at SS, shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Class
     - Start
     - End
   * - +32.5
     - register to register (bank wrapper to bank wrapper)
     - ``u_bank0.data_pin[70]$_DFF_P_/QN``
     - ``u_bank0.data_pin[53]$_DFF_P_/SI``
   * - +33.0
     - register to register (bank wrapper to bank wrapper)
     - ``u_bank0.data_pin[63]$_DFF_P_/QN``
     - ``u_bank0.data_pin[69]$_DFF_P_/SI``
   * - +33.4
     - register to register (FIFO to FIFO)
     - ``u_fifo.g_entry[3].word[115]$_DFF_P_/QN``
     - ``u_fifo.g_entry[3].word[113]$_DFF_P_/SI``
   * - +35.5
     - register to register (bank wrapper to bank wrapper)
     - ``u_bank0.data_pin[71]$_DFF_P_/QN``
     - ``u_bank0.data_pin[75]$_DFF_P_/SI``
   * - +35.5
     - register to register (join to join)
     - ``u_collector.u_join.u_out_buffer.g_entry[2].word[192]$_DFF_P_/QN``
     - ``u_collector.u_join.u_out_buffer.g_entry[2].word[163]$_DFF_P_/SI``

Worst of each class: register to register +32.5 ps; port +38.1 ps; macro (tile) +76.1 ps; macro (SRAM) +99.3 ps.

rast_core, hold at FF, functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Class
     - Start
     - End
   * - +11.6
     - register to register (bank wrapper to bank wrapper)
     - ``u_bank0.data_pin[70]$_DFF_P_/QN``
     - ``u_bank0.data_pin[53]$_DFF_P_/SI``
   * - +11.9
     - register to register (bank wrapper to bank wrapper)
     - ``u_bank0.data_pin[63]$_DFF_P_/QN``
     - ``u_bank0.data_pin[69]$_DFF_P_/SI``
   * - +12.4
     - register to register (bank wrapper to bank wrapper)
     - ``u_bank0.data_pin[71]$_DFF_P_/QN``
     - ``u_bank0.data_pin[75]$_DFF_P_/SI``
   * - +13.3
     - register to register (loader to loader)
     - ``u_loader.g_part_origin[1].origin[170]$_DFF_P_/QN``
     - ``u_loader.g_part_origin[1].origin[202]$_DFF_P_/SI``
   * - +13.5
     - register to register (collector lanes to collector lanes)
     - ``u_collector.g_lane[5].u_slice.g_entry[1].word[8]$_DFF_P_/QN``
     - ``u_collector.g_lane[5].u_slice.g_entry[1].word[0]$_DFF_P_/SI``

Worst of each class: register to register +11.6 ps; port +18.9 ps; macro (SRAM) +24.3 ps; macro (tile) +26.1 ps.

rast_core, hold at FF, shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Class
     - Start
     - End
   * - +11.6
     - register to register (bank wrapper to bank wrapper)
     - ``u_bank0.data_pin[70]$_DFF_P_/QN``
     - ``u_bank0.data_pin[53]$_DFF_P_/SI``
   * - +11.9
     - register to register (bank wrapper to bank wrapper)
     - ``u_bank0.data_pin[63]$_DFF_P_/QN``
     - ``u_bank0.data_pin[69]$_DFF_P_/SI``
   * - +12.4
     - register to register (bank wrapper to bank wrapper)
     - ``u_bank0.data_pin[71]$_DFF_P_/QN``
     - ``u_bank0.data_pin[75]$_DFF_P_/SI``
   * - +13.3
     - register to register (loader to loader)
     - ``u_loader.g_part_origin[1].origin[170]$_DFF_P_/QN``
     - ``u_loader.g_part_origin[1].origin[202]$_DFF_P_/SI``
   * - +13.5
     - register to register (collector lanes to collector lanes)
     - ``u_collector.g_lane[5].u_slice.g_entry[1].word[8]$_DFF_P_/QN``
     - ``u_collector.g_lane[5].u_slice.g_entry[1].word[0]$_DFF_P_/SI``

Worst of each class: register to register +11.6 ps; port +18.9 ps; macro (SRAM) +24.3 ps; macro (tile) +26.1 ps.

