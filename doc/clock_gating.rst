Afyon-RBC clock gating
======================

Release 1.4 is release 1.3's function with clock gating added to the RTL in ``rtl/release-1.4``. Every new gate is an instance of ``rbc_clock_gate`` (cell ``sg13g2_slgcp_1``) with ``test_enable`` tied to the top-level ``scan_en``, so every flop clocks while the chains shift. The units that received gates (``u_ingress``, ``u_write_path``, ``u_desc_table``, ``u_read_sched``, ``u_journal``, ``u_regs``) take ``scan_en`` as a new input, and ``u_read_return`` already had it. The ports of ``afyon_rbc`` are unchanged, register names are those of release 1.3, and ``RELEASE`` still reads 0x00010003.

A gate's enable is the load condition that its registers had in release 1.3, written as the same expression. Registers behind a gate load on every edge of the gated clock, so their hold multiplexer is gone, and their asynchronous resets are unchanged. Registers of one module that share a load condition share a gate, and the four staging entries of the journal have one gate each, as the read-return slots do.

Selection rules
---------------

A register group is gated when it has at least 8 flops, it loads well below every cycle (new-value upper bound below 0.5 in the power data of run E5, or a rare load condition in the RTL), and its enable is short. An enable is taken as short when it comes from registers through a few gate levels, a 9-bit compare at most. Groups whose load condition passes a compare or adder of 16 bits or more, or the SEC-DED decode of SRAM or DRAM read data, stay ungated and are marked "long enable". The gate's clock arrives about 0.5 ns ahead of its flops at the slow corner, and these groups were left out rather than checked against that budget.

The following stay ungated by rule: synchronizer stages, the registers of the listed clock crossings, port registers of the ``in_*``, ``dram_*`` and ``nand0..3_*`` ports, registers without a load condition or that load on most cycles, and groups under 8 flops. The registers of the register port count as port registers too, and the core registers written from it stay ungated, because their load condition comes from the held address and data of the register handshake, a crossing from ``clk_reg``. The twelve read-return slot gates of release 1.3 are kept as they are.

Every new gate is also enabled while the reset of its registers is asserted. In silicon the asynchronous reset needs no clock, but a simulation that starts in reset sees no edge of the reset, and a register behind a closed gate then keeps its start value. The testbench and the sign-off command's netlist runs start in reset, the latter from random states, so without this term the netlist runs failed (*Release 1.4 runs*, attempt A1).

Registers
---------

The table has one row for each register of the power data of run E5 (sign-off layout of release 1.3, sign-off workload). The new-value upper bound is per cycle of the register's own clock.

====================================== ===== ======== =============== =============================== =================================================================================================================================
register                               flops clock    new-value upper gated                           enable, or reason ungated
====================================== ===== ======== =============== =============================== =================================================================================================================================
top level
scan_lockup_0                          1     clk_reg  0.0000          no                              not in the RTL (scan lockup or spare cell, added in the layout)
scan_lockup_1                          1     clk_in   0.0001          no                              not in the RTL (scan lockup or spare cell, added in the layout)
scan_lockup_2                          1     clk_core 0.0000          no                              not in the RTL (scan lockup or spare cell, added in the layout)
spare_0_sg13g2_sdfrbpq_1_0             1     clk_core 0.0000          no                              not in the RTL (scan lockup or spare cell, added in the layout)
spare_10_sg13g2_sdfrbpq_1_0            1     clk_core 0.0000          no                              not in the RTL (scan lockup or spare cell, added in the layout)
spare_11_sg13g2_sdfrbpq_1_0            1     clk_core 0.0000          no                              not in the RTL (scan lockup or spare cell, added in the layout)
spare_12_sg13g2_sdfrbpq_1_0            1     clk_core 0.0000          no                              not in the RTL (scan lockup or spare cell, added in the layout)
spare_13_sg13g2_sdfrbpq_1_0            1     clk_core 0.0000          no                              not in the RTL (scan lockup or spare cell, added in the layout)
spare_14_sg13g2_sdfrbpq_1_0            1     clk_core 0.0000          no                              not in the RTL (scan lockup or spare cell, added in the layout)
spare_15_sg13g2_sdfrbpq_1_0            1     clk_core 0.0000          no                              not in the RTL (scan lockup or spare cell, added in the layout)
spare_16_sg13g2_sdfrbpq_1_0            1     clk_core 0.0000          no                              not in the RTL (scan lockup or spare cell, added in the layout)
spare_17_sg13g2_sdfrbpq_1_0            1     clk_core 0.0000          no                              not in the RTL (scan lockup or spare cell, added in the layout)
spare_18_sg13g2_sdfrbpq_1_0            1     clk_core 0.0000          no                              not in the RTL (scan lockup or spare cell, added in the layout)
spare_19_sg13g2_sdfrbpq_1_0            1     clk_core 0.0000          no                              not in the RTL (scan lockup or spare cell, added in the layout)
spare_1_sg13g2_sdfrbpq_1_0             1     clk_core 0.0000          no                              not in the RTL (scan lockup or spare cell, added in the layout)
spare_2_sg13g2_sdfrbpq_1_0             1     clk_core 0.0000          no                              not in the RTL (scan lockup or spare cell, added in the layout)
spare_3_sg13g2_sdfrbpq_1_0             1     clk_core 0.0000          no                              not in the RTL (scan lockup or spare cell, added in the layout)
spare_4_sg13g2_sdfrbpq_1_0             1     clk_core 0.0000          no                              not in the RTL (scan lockup or spare cell, added in the layout)
spare_5_sg13g2_sdfrbpq_1_0             1     clk_core 0.0000          no                              not in the RTL (scan lockup or spare cell, added in the layout)
spare_6_sg13g2_sdfrbpq_1_0             1     clk_core 0.0000          no                              not in the RTL (scan lockup or spare cell, added in the layout)
spare_7_sg13g2_sdfrbpq_1_0             1     clk_core 0.0000          no                              not in the RTL (scan lockup or spare cell, added in the layout)
spare_8_sg13g2_sdfrbpq_1_0             1     clk_core 0.0000          no                              not in the RTL (scan lockup or spare cell, added in the layout)
spare_9_sg13g2_sdfrbpq_1_0             1     clk_core 0.0000          no                              not in the RTL (scan lockup or spare cell, added in the layout)
u_desc_table
u_desc_table.extent_last               32    clk_core 0.0033          u_desc_table.u_gate_extent      ``!clear && !retiring && retire && !retire_skip``
u_desc_table.extent_start              24    clk_core 0.0024          u_desc_table.u_gate_extent      ``!clear && !retiring && retire && !retire_skip``
u_desc_table.head                      8     clk_core 0.3351          no                              long enable (``retire_one`` and ``stop_retire`` pass the 24-bit extent compare ``in_extent``)
u_desc_table.held                      9     clk_core 0.5622          no                              loads every cycle (no load condition)
u_desc_table.last_beat                 24    clk_core 0.3452          no                              loads every cycle (no load condition)
u_desc_table.memory_address            8     clk_core 1.0000          no                              loads every cycle (no load condition)
u_desc_table.memory_enable             1     clk_core 0.2504          no                              loads every cycle (no load condition)
u_desc_table.memory_wdata              48    clk_core 0.3361          u_desc_table.u_gate_wdata       ``append``
u_desc_table.memory_write              1     clk_core 0.3366          no                              loads every cycle (no load condition)
u_desc_table.oldest_seq                32    clk_core 0.3363          no                              long enable (``retire_one`` and ``stop_retire`` pass the 24-bit extent compare ``in_extent``)
u_desc_table.read_pointer              8     clk_core 0.3434          no                              long enable (``retire_one`` and ``stop_retire`` pass the 24-bit extent compare ``in_extent``)
u_desc_table.read_stage                4     clk_core 0.3545          no                              too small
u_desc_table.read_word                 33    clk_core 0.3417          no                              loads every cycle (no load condition)
u_desc_table.reads_left                9     clk_core 0.3462          no                              long enable (``retire_one`` and ``stop_retire`` pass the 24-bit extent compare ``in_extent``)
u_desc_table.retiring                  1     clk_core 0.0028          no                              too small
u_desc_table.span                      24    clk_core 0.0003          u_desc_table.u_gate_extent      ``!clear && !retiring && retire && !retire_skip``
u_desc_table.tail                      8     clk_core 0.3351          u_desc_table.u_gate_tail        ``!clear && append``
u_ingress
u_ingress.core_running                 1     clk_core 0.0001          no                              crossing
u_ingress.dropping                     1     clk_core 0.0000          no                              too small
u_ingress.expected_known               1     clk_core 0.0001          no                              too small
u_ingress.expected_seq                 32    clk_core 0.3363          no                              long enable (``place``, ``abort`` and ``rewind`` terms pass the 32-bit header checks (``seq_ok``, ``duplicate``))
u_ingress.first_header                 1     clk_core 0.0002          no                              loads every cycle (no load condition)
u_ingress.first_seq                    32    clk_core 0.3360          no                              long enable (``place``, ``abort`` and ``rewind`` terms pass the 32-bit header checks (``seq_ok``, ``duplicate``))
u_ingress.in_ready                     1     clk_in   0.0001          no                              port register
u_ingress.in_retx_seq                  32    clk_in   0.0000          no                              port register
u_ingress.in_retx_valid                1     clk_in   0.0000          no                              crossing
u_ingress.in_segment                   1     clk_core 0.3366          no                              too small
u_ingress.low_end                      1     clk_core 0.0000          no                              too small
u_ingress.low_length                   8     clk_core 0.0001          no                              long enable (``place``, ``abort`` and ``rewind`` terms pass the 32-bit header checks (``seq_ok``, ``duplicate``))
u_ingress.low_restored                 1     clk_core 0.0000          no                              too small
u_ingress.low_seq                      32    clk_core 0.3360          no                              long enable (``place``, ``abort`` and ``rewind`` terms pass the 32-bit header checks (``seq_ok``, ``duplicate``))
u_ingress.low_valid                    1     clk_core 0.6731          no                              too small
u_ingress.low_word                     64    clk_core 1.0000          no                              long enable (``place``, ``abort`` and ``rewind`` terms pass the 32-bit header checks (``seq_ok``, ``duplicate``))
u_ingress.open_high                    1     clk_core 0.0000          no                              too small
u_ingress.pad_timer                    16    clk_core 0.1013          no                              long enable (``pad_due`` passes the 16-bit ``pad_timer >= pad_timeout`` compare)
u_ingress.port_data                    64    clk_in   1.0000          no                              port register
u_ingress.port_eop                     1     clk_in   0.3870          no                              port register
u_ingress.port_sop                     1     clk_in   0.3870          no                              port register
u_ingress.port_valid                   1     clk_in   0.0002          no                              port register
u_ingress.ready_seen                   1     clk_in   0.0001          no                              loads every cycle (no load condition)
u_ingress.remaining                    8     clk_core 1.0000          no                              long enable (``place``, ``abort`` and ``rewind`` terms pass the 32-bit header checks (``seq_ok``, ``duplicate``))
u_ingress.retx_after_reset             1     clk_core 0.0000          no                              too small
u_ingress.retx_hold                    32    clk_core 0.0000          no                              crossing
u_ingress.retx_pending                 1     clk_core 0.0000          no                              too small
u_ingress.retx_pending_seq             32    clk_core 0.0000          no                              long enable (``retx_error`` passes the 32-bit header checks)
u_ingress.retx_seen                    1     clk_in   0.0000          no                              crossing
u_ingress.retx_toggle                  1     clk_core 0.0000          no                              crossing
u_ingress.saved_seq                    32    clk_core 0.0000          no                              long enable (``place``, ``abort`` and ``rewind`` terms pass the 32-bit header checks (``seq_ok``, ``duplicate``))
u_ingress.saved_word                   64    clk_core 0.0000          no                              long enable (``place``, ``abort`` and ``rewind`` terms pass the 32-bit header checks (``seq_ok``, ``duplicate``))
u_ingress.segment_length               8     clk_core 0.0001          no                              long enable (``place``, ``abort`` and ``rewind`` terms pass the 32-bit header checks (``seq_ok``, ``duplicate``))
u_ingress.segment_seq                  32    clk_core 0.3360          no                              long enable (``place``, ``abort`` and ``rewind`` terms pass the 32-bit header checks (``seq_ok``, ``duplicate``))
u_ingress.seq_error                    1     clk_core 0.0000          no                              loads every cycle (no load condition)
u_ingress.skid0                        66    clk_in   0.0000          u_ingress.u_gate_skid0          ``skid0_load``
u_ingress.skid1                        66    clk_in   0.0000          u_ingress.u_gate_skid1          ``skid1_load``
u_ingress.skid_count                   2     clk_in   0.0000          no                              loads every cycle (no load condition)
u_ingress.skipping                     1     clk_core 0.0000          no                              too small
u_ingress.u_core_running_sync.stage1   1     clk_in   0.0001          no                              synchronizer
u_ingress.u_core_running_sync.stage2   1     clk_in   0.0001          no                              synchronizer
u_ingress.u_fifo.rd_binary             5     clk_core 1.0000          no                              loads every cycle (no load condition)
u_ingress.u_fifo.rd_gray               5     clk_core 0.6731          no                              crossing
u_ingress.u_fifo.rd_valid_reg          1     clk_core 0.2021          no                              loads every cycle (no load condition)
u_ingress.u_fifo.storage               1056  clk_in   1.0000          no                              crossing
u_ingress.u_fifo.u_rd_gray_sync.stage1 5     clk_in   0.7741          no                              synchronizer
u_ingress.u_fifo.u_rd_gray_sync.stage2 5     clk_in   0.7741          no                              synchronizer
u_ingress.u_fifo.u_wr_gray_sync.stage1 5     clk_core 0.6731          no                              synchronizer
u_ingress.u_fifo.u_wr_gray_sync.stage2 5     clk_core 0.6731          no                              synchronizer
u_ingress.u_fifo.wr_binary             5     clk_in   1.0000          no                              loads every cycle (no load condition)
u_ingress.u_fifo.wr_gray               5     clk_in   0.7741          no                              crossing
u_ingress.u_fifo.wr_ready_reg          1     clk_in   0.0001          no                              loads every cycle (no load condition)
u_ingress.u_link_reset_sync.stage1     1     clk_core 0.0001          no                              synchronizer
u_ingress.u_link_reset_sync.stage2     1     clk_core 0.0001          no                              synchronizer
u_ingress.u_retx_ack_sync.stage1       1     clk_core 0.0000          no                              synchronizer
u_ingress.u_retx_ack_sync.stage2       1     clk_core 0.0000          no                              synchronizer
u_ingress.u_retx_toggle_sync.stage1    1     clk_in   0.0000          no                              synchronizer
u_ingress.u_retx_toggle_sync.stage2    1     clk_in   0.0000          no                              synchronizer
u_ingress.u_retx_valid_sync.stage1     1     clk_core 0.0000          no                              synchronizer
u_ingress.u_retx_valid_sync.stage2     1     clk_core 0.0000          no                              synchronizer
u_ingress.word_data                    64    clk_core 1.0000          no                              long enable (``fifo_rd_ready`` passes ``consume`` and the header checks)
u_ingress.word_eop                     1     clk_core 0.3365          no                              too small
u_ingress.word_sop                     1     clk_core 0.3366          no                              too small
u_ingress.word_valid                   1     clk_core 0.2021          no                              too small
u_journal
u_journal.append_index                 9     clk_core 0.0026          no                              long enable (``read_double`` comes from the SEC-DED decode of the bank read data)
u_journal.base_known                   1     clk_core 0.0001          no                              too small
u_journal.capture0                     64    clk_core 0.0130          no                              loads every cycle (no load condition)
u_journal.capture1                     64    clk_core 0.0153          no                              loads every cycle (no load condition)
u_journal.checkpoint_beat              24    clk_core 0.0005          no                              long enable (``read_double`` comes from the SEC-DED decode of the bank read data)
u_journal.checkpoint_index             9     clk_core 0.0008          no                              long enable (``read_double`` comes from the SEC-DED decode of the bank read data)
u_journal.checkpoint_made              1     clk_core 0.0001          no                              too small
u_journal.checkpoint_seq               32    clk_core 0.0040          no                              long enable (``read_double`` comes from the SEC-DED decode of the bank read data)
u_journal.commit_pending               1     clk_core 0.0028          no                              too small
u_journal.fetch_done                   1     clk_core 0.0028          no                              loads every cycle (no load condition)
u_journal.fetch_pending                1     clk_core 0.0028          no                              too small
u_journal.fetch_pending_index          9     clk_core 0.0024          u_journal.u_gate_fetch_index    ``!rewind && !replay_start && fetch``
u_journal.map_index                    36    clk_core 0.0000          no                              long enable (``map_write_a``, ``map_write_b`` carry ``ring_empty``, a 24-bit compare, and each 9-bit entry has its own condition)
u_journal.map_valid                    4     clk_core 0.0000          no                              too small
u_journal.memory_address               9     clk_core 0.0221          no                              loads every cycle (no load condition)
u_journal.memory_enable                1     clk_core 0.0135          no                              loads every cycle (no load condition)
u_journal.memory_wdata0                64    clk_core 0.0139          u_journal.u_gate_wdata          ``state == ENCODE``
u_journal.memory_wdata1                64    clk_core 0.0233          u_journal.u_gate_wdata          ``state == ENCODE``
u_journal.memory_write                 1     clk_core 0.0055          no                              loads every cycle (no load condition)
u_journal.read_index                   9     clk_core 0.0026          u_journal.u_gate_read_index     ``start_commit || start_fetch``
u_journal.read_purpose                 2     clk_core 0.0027          no                              too small
u_journal.read_word0                   57    clk_core 0.0065          u_journal.u_gate_read_word      ``decode_step``
u_journal.read_word1                   57    clk_core 0.0083          u_journal.u_gate_read_word      ``decode_step``
u_journal.record0                      57    clk_core 0.0059          u_journal.u_gate_record         ``record_load``
u_journal.record1                      57    clk_core 0.0093          u_journal.u_gate_record         ``record_load``
u_journal.record_append                1     clk_core 0.0025          u_journal.u_gate_record         ``record_load``
u_journal.record_index                 9     clk_core 0.0026          u_journal.u_gate_record         ``record_load``
u_journal.records_limit                9     clk_core 0.0000          no                              loads every cycle (no load condition)
u_journal.records_since                9     clk_core 0.0021          no                              long enable (``read_double`` comes from the SEC-DED decode of the bank read data)
u_journal.register_done                1     clk_core 0.0024          no                              loads every cycle (no load condition)
u_journal.register_pending             1     clk_core 0.0024          no                              too small
u_journal.replay_remaining             9     clk_core 0.0000          no                              long enable (``read_double`` comes from the SEC-DED decode of the bank read data)
u_journal.retire                       1     clk_core 0.0028          no                              loads every cycle (no load condition)
u_journal.retire_end                   24    clk_core 0.0026          u_journal.u_gate_retire         ``commit_step``
u_journal.retire_last                  32    clk_core 0.0033          u_journal.u_gate_retire         ``commit_step``
u_journal.retire_skip                  1     clk_core 0.0000          u_journal.u_gate_retire         ``commit_step``
u_journal.retire_start                 24    clk_core 0.0024          u_journal.u_gate_retire         ``commit_step``
u_journal.stage_count                  3     clk_core 0.0028          no                              too small
u_journal.stage_entry                  448   clk_core 0.0115          u_journal.g_entry[0..3].u_gate  ``!rewind && stage && (stage_tail == N)``, one gate for each entry N
u_journal.stage_head                   2     clk_core 0.0021          no                              too small
u_journal.stage_index                  9     clk_core 0.0026          u_journal.u_gate_stage_index    ``rewind || start_stage || (stage_mapped && (stage_index != checkpoint_index))``
u_journal.state                        3     clk_core 0.0294          no                              too small
u_journal.suspect_index                9     clk_core 0.0000          u_journal.u_gate_suspect        ``journal_fault && !read_suspect``
u_journal.suspect_valid                1     clk_core 0.0000          no                              too small
u_journal.word_corrected               2     clk_core 0.0000          no                              loads every cycle (no load condition)
u_journal.word_double                  2     clk_core 0.0000          no                              loads every cycle (no load condition)
u_nand0
u_nand0.capture_data                   32    clk_nand 1.0000          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand0.capture_last                   1     clk_nand 0.0055          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand0.capture_valid                  1     clk_nand 0.0052          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand0.done_count                     5     clk_nand 0.0052          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand0.done_input                     1     clk_nand 0.0055          no                              port register
u_nand0.end_read                       4     clk_nand 0.0050          no                              too small
u_nand0.end_read_core                  4     clk_core 0.0025          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand0.end_write                      4     clk_core 0.0025          no                              too small
u_nand0.end_write_delayed              4     clk_core 0.0025          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand0.end_write_nand                 4     clk_nand 0.0050          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand0.end_write_public               4     clk_core 0.0025          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand0.fault_input                    1     clk_nand 0.0000          no                              port register
u_nand0.fault_seen                     1     clk_core 0.0000          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand0.flush_nand                     1     clk_nand 0.0002          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand0.in_flight                      3     clk_nand 0.0364          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand0.init_done_input                1     clk_nand 0.0003          no                              port register
u_nand0.init_done_seen                 1     clk_core 0.0002          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand0.kill                           1     clk_nand 0.0000          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand0.macro_last                     1     clk_nand 0.0055          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand0.macro_valid                    1     clk_nand 0.0052          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand0.nand_init_req                  1     clk_nand 0.0003          no                              port register
u_nand0.nand_wr_valid                  1     clk_nand 0.0052          no                              port register
u_nand0.page_end                       80    clk_core 0.0009          no                              long enable (``lane_valid`` passes the SEC-DED decode of the read return (``beat_double``))
u_nand0.pages_done                     5     clk_core 0.0026          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand0.queue                          165   clk_nand 1.0000          no                              port register (level 0), loads every cycle (levels 1 to 4)
u_nand0.queue_count                    3     clk_nand 0.0052          no                              too small
u_nand0.read_address                   9     clk_nand 1.0000          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand0.read_enable                    1     clk_nand 0.0052          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand0.read_last                      1     clk_nand 0.0055          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand0.read_pointer                   10    clk_nand 1.0000          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand0.read_pointer_core              10    clk_core 0.6723          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand0.read_pointer_public            10    clk_nand 1.0000          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand0.room                           1     clk_core 0.0001          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand0.write_address                  9     clk_core 0.6717          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand0.write_data                     32    clk_core 1.0000          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand0.write_enable                   1     clk_core 0.6731          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand0.write_pointer                  10    clk_core 0.6723          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand0.write_pointer_delayed          10    clk_core 0.6723          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand0.write_pointer_nand             10    clk_nand 1.0000          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand0.write_pointer_public           10    clk_core 0.6723          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand1
u_nand1.capture_data                   32    clk_nand 1.0000          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand1.capture_last                   1     clk_nand 0.0055          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand1.capture_valid                  1     clk_nand 0.0052          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand1.done_count                     5     clk_nand 0.0052          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand1.done_input                     1     clk_nand 0.0055          no                              port register
u_nand1.end_read                       4     clk_nand 0.0050          no                              too small
u_nand1.end_read_core                  4     clk_core 0.0025          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand1.end_write                      4     clk_core 0.0025          no                              too small
u_nand1.end_write_delayed              4     clk_core 0.0025          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand1.end_write_nand                 4     clk_nand 0.0050          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand1.end_write_public               4     clk_core 0.0025          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand1.fault_input                    1     clk_nand 0.0000          no                              port register
u_nand1.fault_seen                     1     clk_core 0.0000          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand1.flush_nand                     1     clk_nand 0.0002          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand1.in_flight                      3     clk_nand 0.0364          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand1.init_done_input                1     clk_nand 0.0003          no                              port register
u_nand1.init_done_seen                 1     clk_core 0.0002          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand1.kill                           1     clk_nand 0.0000          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand1.macro_last                     1     clk_nand 0.0055          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand1.macro_valid                    1     clk_nand 0.0052          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand1.nand_init_req                  1     clk_nand 0.0003          no                              port register
u_nand1.nand_wr_valid                  1     clk_nand 0.0052          no                              port register
u_nand1.page_end                       80    clk_core 0.0009          no                              long enable (``lane_valid`` passes the SEC-DED decode of the read return (``beat_double``))
u_nand1.pages_done                     5     clk_core 0.0026          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand1.queue                          165   clk_nand 1.0000          no                              port register (level 0), loads every cycle (levels 1 to 4)
u_nand1.queue_count                    3     clk_nand 0.0052          no                              too small
u_nand1.read_address                   9     clk_nand 1.0000          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand1.read_enable                    1     clk_nand 0.0052          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand1.read_last                      1     clk_nand 0.0055          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand1.read_pointer                   10    clk_nand 1.0000          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand1.read_pointer_core              10    clk_core 0.6723          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand1.read_pointer_public            10    clk_nand 1.0000          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand1.room                           1     clk_core 0.0001          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand1.write_address                  9     clk_core 0.6717          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand1.write_data                     32    clk_core 1.0000          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand1.write_enable                   1     clk_core 0.6731          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand1.write_pointer                  10    clk_core 0.6723          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand1.write_pointer_delayed          10    clk_core 0.6723          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand1.write_pointer_nand             10    clk_nand 1.0000          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand1.write_pointer_public           10    clk_core 0.6723          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand2
u_nand2.capture_data                   32    clk_nand 1.0000          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand2.capture_last                   1     clk_nand 0.0055          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand2.capture_valid                  1     clk_nand 0.0052          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand2.done_count                     5     clk_nand 0.0052          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand2.done_input                     1     clk_nand 0.0055          no                              port register
u_nand2.end_read                       4     clk_nand 0.0050          no                              too small
u_nand2.end_read_core                  4     clk_core 0.0025          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand2.end_write                      4     clk_core 0.0025          no                              too small
u_nand2.end_write_delayed              4     clk_core 0.0025          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand2.end_write_nand                 4     clk_nand 0.0050          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand2.end_write_public               4     clk_core 0.0025          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand2.fault_input                    1     clk_nand 0.0000          no                              port register
u_nand2.fault_seen                     1     clk_core 0.0000          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand2.flush_nand                     1     clk_nand 0.0002          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand2.in_flight                      3     clk_nand 0.0364          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand2.init_done_input                1     clk_nand 0.0003          no                              port register
u_nand2.init_done_seen                 1     clk_core 0.0002          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand2.kill                           1     clk_nand 0.0000          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand2.macro_last                     1     clk_nand 0.0055          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand2.macro_valid                    1     clk_nand 0.0052          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand2.nand_init_req                  1     clk_nand 0.0003          no                              port register
u_nand2.nand_wr_valid                  1     clk_nand 0.0052          no                              port register
u_nand2.page_end                       80    clk_core 0.0009          no                              long enable (``lane_valid`` passes the SEC-DED decode of the read return (``beat_double``))
u_nand2.pages_done                     5     clk_core 0.0026          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand2.queue                          165   clk_nand 1.0000          no                              port register (level 0), loads every cycle (levels 1 to 4)
u_nand2.queue_count                    3     clk_nand 0.0052          no                              too small
u_nand2.read_address                   9     clk_nand 1.0000          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand2.read_enable                    1     clk_nand 0.0052          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand2.read_last                      1     clk_nand 0.0055          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand2.read_pointer                   10    clk_nand 1.0000          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand2.read_pointer_core              10    clk_core 0.6723          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand2.read_pointer_public            10    clk_nand 1.0000          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand2.room                           1     clk_core 0.0001          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand2.write_address                  9     clk_core 0.6717          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand2.write_data                     32    clk_core 1.0000          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand2.write_enable                   1     clk_core 0.6731          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand2.write_pointer                  10    clk_core 0.6723          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand2.write_pointer_delayed          10    clk_core 0.6723          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand2.write_pointer_nand             10    clk_nand 1.0000          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand2.write_pointer_public           10    clk_core 0.6723          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand3
u_nand3.capture_data                   32    clk_nand 1.0000          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand3.capture_last                   1     clk_nand 0.0055          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand3.capture_valid                  1     clk_nand 0.0052          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand3.done_count                     5     clk_nand 0.0052          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand3.done_input                     1     clk_nand 0.0055          no                              port register
u_nand3.end_read                       4     clk_nand 0.0050          no                              too small
u_nand3.end_read_core                  4     clk_core 0.0025          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand3.end_write                      4     clk_core 0.0025          no                              too small
u_nand3.end_write_delayed              4     clk_core 0.0025          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand3.end_write_nand                 4     clk_nand 0.0050          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand3.end_write_public               4     clk_core 0.0025          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand3.fault_input                    1     clk_nand 0.0000          no                              port register
u_nand3.fault_seen                     1     clk_core 0.0000          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand3.flush_nand                     1     clk_nand 0.0002          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand3.in_flight                      3     clk_nand 0.0364          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand3.init_done_input                1     clk_nand 0.0003          no                              port register
u_nand3.init_done_seen                 1     clk_core 0.0002          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand3.kill                           1     clk_nand 0.0000          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand3.macro_last                     1     clk_nand 0.0055          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand3.macro_valid                    1     clk_nand 0.0052          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand3.nand_init_req                  1     clk_nand 0.0003          no                              port register
u_nand3.nand_wr_valid                  1     clk_nand 0.0052          no                              port register
u_nand3.page_end                       80    clk_core 0.0009          no                              long enable (``lane_valid`` passes the SEC-DED decode of the read return (``beat_double``))
u_nand3.pages_done                     5     clk_core 0.0026          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand3.queue                          165   clk_nand 1.0000          no                              port register (level 0), loads every cycle (levels 1 to 4)
u_nand3.queue_count                    3     clk_nand 0.0052          no                              too small
u_nand3.read_address                   9     clk_nand 1.0000          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand3.read_enable                    1     clk_nand 0.0052          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand3.read_last                      1     clk_nand 0.0055          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand3.read_pointer                   10    clk_nand 1.0000          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand3.read_pointer_core              10    clk_core 0.6723          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand3.read_pointer_public            10    clk_nand 1.0000          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand3.room                           1     clk_core 0.0001          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand3.write_address                  9     clk_core 0.6717          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand3.write_data                     32    clk_core 1.0000          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand3.write_enable                   1     clk_core 0.6731          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand3.write_pointer                  10    clk_core 0.6723          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand3.write_pointer_delayed          10    clk_core 0.6723          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand3.write_pointer_nand             10    clk_nand 1.0000          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_nand3.write_pointer_public           10    clk_core 0.6723          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_read_return
u_read_return.corrected                2     clk_core 0.0000          no                              loads every cycle (no load condition)
u_read_return.dropped                  1     clk_core 0.0000          no                              loads every cycle (no load condition)
u_read_return.g_slot[0].data           144   clk_core 1.0000          u_read_return.g_slot[0].u_gate  ``stored_slot[0]`` (release 1.3)
u_read_return.g_slot[10].data          144   clk_core 1.0000          u_read_return.g_slot[10].u_gate ``stored_slot[10]`` (release 1.3)
u_read_return.g_slot[11].data          144   clk_core 1.0000          u_read_return.g_slot[11].u_gate ``stored_slot[11]`` (release 1.3)
u_read_return.g_slot[1].data           144   clk_core 1.0000          u_read_return.g_slot[1].u_gate  ``stored_slot[1]`` (release 1.3)
u_read_return.g_slot[2].data           144   clk_core 1.0000          u_read_return.g_slot[2].u_gate  ``stored_slot[2]`` (release 1.3)
u_read_return.g_slot[3].data           144   clk_core 1.0000          u_read_return.g_slot[3].u_gate  ``stored_slot[3]`` (release 1.3)
u_read_return.g_slot[4].data           144   clk_core 1.0000          u_read_return.g_slot[4].u_gate  ``stored_slot[4]`` (release 1.3)
u_read_return.g_slot[5].data           144   clk_core 1.0000          u_read_return.g_slot[5].u_gate  ``stored_slot[5]`` (release 1.3)
u_read_return.g_slot[6].data           144   clk_core 1.0000          u_read_return.g_slot[6].u_gate  ``stored_slot[6]`` (release 1.3)
u_read_return.g_slot[7].data           144   clk_core 1.0000          u_read_return.g_slot[7].u_gate  ``stored_slot[7]`` (release 1.3)
u_read_return.g_slot[8].data           144   clk_core 1.0000          u_read_return.g_slot[8].u_gate  ``stored_slot[8]`` (release 1.3)
u_read_return.g_slot[9].data           144   clk_core 1.0000          u_read_return.g_slot[9].u_gate  ``stored_slot[9]`` (release 1.3)
u_read_return.halt                     1     clk_core 0.0000          no                              too small
u_read_return.input_data               144   clk_core 1.0000          no                              port register
u_read_return.input_valid              1     clk_core 0.6731          no                              port register
u_read_return.out_data                 144   clk_core 1.0000          u_read_return.u_gate_out        ``depart``
u_read_return.out_last                 1     clk_core 0.0027          u_read_return.u_gate_out        ``depart``
u_read_return.out_valid                1     clk_core 0.6731          no                              loads every cycle (no load condition)
u_read_return.outstanding              5     clk_core 0.0182          no                              loads every cycle (no load condition)
u_read_return.read_slot                4     clk_core 0.6170          no                              too small
u_read_return.reserve_slot             4     clk_core 0.6170          no                              too small
u_read_return.reserved                 5     clk_core 1.0000          no                              loads every cycle (no load condition)
u_read_return.slot_last                12    clk_core 0.0027          no                              loads every cycle (no load condition)
u_read_return.slot_valid               12    clk_core 0.6731          no                              loads every cycle (no load condition)
u_read_return.to_drop                  5     clk_core 0.0000          no                              loads every cycle (no load condition)
u_read_return.uncorrectable            1     clk_core 0.0000          no                              loads every cycle (no load condition)
u_read_return.write_slot               4     clk_core 0.6170          no                              too small
u_read_sched
u_read_sched.candidate_end             24    clk_core 0.3336          no                              long enable (``close`` passes the 24-bit ``event_span >= extent_target`` and 16-bit idle compares)
u_read_sched.candidate_last            32    clk_core 0.3334          no                              long enable (``close`` passes the 24-bit ``event_span >= extent_target`` and 16-bit idle compares)
u_read_sched.candidate_valid           1     clk_core 0.0028          no                              too small
u_read_sched.commit                    1     clk_core 0.0028          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_read_sched.committed                 5     clk_core 0.0026          no                              too small
u_read_sched.dram_rd_req_addr          24    clk_core 0.6724          no                              port register
u_read_sched.dram_rd_req_valid         1     clk_core 0.6731          no                              port register
u_read_sched.fetch                     1     clk_core 0.0028          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_read_sched.fetch_index               9     clk_core 0.0026          u_read_sched.u_gate_fetch_index ``fetch_step``
u_read_sched.fetching                  1     clk_core 0.0028          no                              too small
u_read_sched.idle_timer                16    clk_core 1.0000          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_read_sched.next_end                  24    clk_core 0.0026          u_read_sched.u_gate_next        ``!clear && !replay_start && !flush && fetching && fetch_done``
u_read_sched.next_start                24    clk_core 0.0024          u_read_sched.u_gate_next        ``!clear && !replay_start && !flush && fetching && fetch_done``
u_read_sched.next_valid                1     clk_core 0.0028          no                              too small
u_read_sched.open_first                32    clk_core 0.0025          no                              long enable (``close`` passes the 24-bit ``event_span >= extent_target`` and 16-bit idle compares)
u_read_sched.open_used                 1     clk_core 0.0028          no                              too small
u_read_sched.read_beat                 24    clk_core 0.6728          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_read_sched.read_next                 24    clk_core 0.6728          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_read_sched.read_stop                 24    clk_core 0.0026          no                              long enable (``issue_last`` is a 24-bit increment and compare)
u_read_sched.reading                   1     clk_core 0.0026          no                              too small
u_read_sched.ready_seen                1     clk_core 0.0001          no                              port register
u_read_sched.request_pending           1     clk_core 0.0026          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_read_sched.stage                     1     clk_core 0.0028          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_read_sched.stage_end                 24    clk_core 0.0026          no                              long enable (``close`` passes the 24-bit ``event_span >= extent_target`` and 16-bit idle compares)
u_read_sched.stage_first               32    clk_core 0.0025          no                              long enable (``close`` passes the 24-bit ``event_span >= extent_target`` and 16-bit idle compares)
u_read_sched.stage_last                32    clk_core 0.0033          no                              long enable (``close`` passes the 24-bit ``event_span >= extent_target`` and 16-bit idle compares)
u_read_sched.stage_start               24    clk_core 0.0024          no                              long enable (``close`` passes the 24-bit ``event_span >= extent_target`` and 16-bit idle compares)
u_read_sched.start_beat                24    clk_core 0.0026          no                              long enable (``close`` passes the 24-bit ``event_span >= extent_target`` and 16-bit idle compares)
u_read_sched.valid_seen                1     clk_core 0.6731          no                              loads every cycle (no load condition, or loads on most cycles (new-value upper bound 0.67 or more))
u_recovery
u_recovery.dram_done_input             1     clk_core 0.0002          no                              port register
u_recovery.dram_fault_input            1     clk_core 0.0000          no                              port register
u_recovery.dram_fault_previous         1     clk_core 0.0000          no                              loads every cycle (no load condition)
u_recovery.dram_init_req               1     clk_core 0.0002          no                              port register
u_recovery.dram_request_previous       1     clk_core 0.0002          no                              loads every cycle (no load condition)
u_recovery.faulted                     4     clk_core 0.0000          no                              loads every cycle (no load condition)
u_recovery.flash_fault_previous        4     clk_core 0.0000          no                              loads every cycle (no load condition)
u_recovery.flash_init_req              1     clk_core 0.0002          no                              too small
u_recovery.flush                       1     clk_core 0.0001          no                              too small
u_recovery.irq_done                    1     clk_core 0.0000          no                              loads every cycle (no load condition)
u_recovery.irq_dram                    1     clk_core 0.0000          no                              loads every cycle (no load condition)
u_recovery.irq_flash                   1     clk_core 0.0000          no                              loads every cycle (no load condition)
u_recovery.pending_dram                1     clk_core 0.0000          no                              too small
u_recovery.pending_flash               1     clk_core 0.0000          no                              too small
u_recovery.read_stop                   1     clk_core 0.0001          no                              too small
u_recovery.release_slots               1     clk_core 0.0002          no                              loads every cycle (no load condition)
u_recovery.replay_after                1     clk_core 0.0000          no                              too small
u_recovery.replay_start                1     clk_core 0.0000          no                              loads every cycle (no load condition)
u_recovery.rewind                      1     clk_core 0.0000          no                              loads every cycle (no load condition)
u_recovery.state                       4     clk_core 0.0002          no                              too small
u_recovery.write_stop                  1     clk_core 0.0001          no                              too small
u_regs
u_regs.ack_toggle                      1     clk_core 0.0035          no                              crossing
u_regs.address_input                   10    clk_reg  0.0296          no                              loads every cycle (no load condition)
u_regs.checkpoint_interval             10    clk_core 0.0000          no                              loads every cycle (no load condition)
u_regs.commit_count                    32    clk_core 0.0026          u_regs.u_gate_commit_count      ``commit``
u_regs.control_hold                    1     clk_core 0.0000          no                              too small
u_regs.core_running                    1     clk_core 0.0001          no                              crossing
u_regs.corrected_count                 16    clk_core 0.0000          no                              loads every cycle (no load condition)
u_regs.double_count                    16    clk_core 0.0000          no                              loads every cycle (no load condition)
u_regs.dropped_count                   16    clk_core 0.0000          no                              loads every cycle (no load condition)
u_regs.extent_target                   9     clk_core 0.0000          no                              loads every cycle (no load condition)
u_regs.hold_address                    10    clk_reg  0.0296          no                              crossing
u_regs.hold_wdata                      24    clk_reg  0.0148          no                              crossing
u_regs.hold_write                      1     clk_reg  0.0049          no                              crossing
u_regs.idle_field                      16    clk_core 0.0000          no                              enable from the register handshake, a crossing
u_regs.inject_arm                      1     clk_core 0.0000          no                              too small
u_regs.inject_bank                     1     clk_core 0.0000          no                              enable from the register handshake, a crossing
u_regs.inject_first                    6     clk_core 0.0000          no                              enable from the register handshake, a crossing
u_regs.inject_second                   6     clk_core 0.0000          no                              enable from the register handshake, a crossing
u_regs.inject_two                      1     clk_core 0.0000          no                              enable from the register handshake, a crossing
u_regs.interval_field                  10    clk_core 0.0000          no                              enable from the register handshake, a crossing
u_regs.irq_enable                      9     clk_core 0.0000          no                              enable from the register handshake, a crossing
u_regs.irq_level                       1     clk_core 0.0000          no                              crossing
u_regs.irq_status                      9     clk_core 0.0000          no                              loads every cycle (no load condition)
u_regs.journal_corrected_count         16    clk_core 0.0000          no                              loads every cycle (no load condition)
u_regs.journal_double_count            16    clk_core 0.0000          no                              loads every cycle (no load condition)
u_regs.journal_field_index             9     clk_core 0.0007          no                              enable from the register handshake, a crossing
u_regs.journal_read                    1     clk_core 0.0024          no                              loads every cycle (no load condition)
u_regs.journal_wait                    1     clk_core 0.0024          no                              too small
u_regs.pad_field                       16    clk_core 0.0000          no                              enable from the register handshake, a crossing
u_regs.port_state                      2     clk_reg  0.0647          no                              too small
u_regs.rdata_hold                      32    clk_core 0.0118          no                              crossing
u_regs.reg_ack                         1     clk_reg  0.0324          no                              too small
u_regs.reg_rdata                       32    clk_reg  0.0542          no                              port register of the register port
u_regs.request_input                   1     clk_reg  0.0324          no                              loads every cycle (no load condition)
u_regs.request_seen                    1     clk_core 0.0035          no                              too small
u_regs.request_toggle                  1     clk_reg  0.0162          no                              crossing
u_regs.ring_field                      5     clk_core 0.0000          no                              too small
u_regs.ring_mask                       24    clk_core 0.0000          no                              loads every cycle (no load condition)
u_regs.seq_error_count                 16    clk_core 0.0000          no                              loads every cycle (no load condition)
u_regs.target_field                    9     clk_core 0.0000          no                              enable from the register handshake, a crossing
u_regs.u_ack_sync.stage1               1     clk_reg  0.0162          no                              synchronizer
u_regs.u_ack_sync.stage2               1     clk_reg  0.0162          no                              synchronizer
u_regs.u_core_running_sync.stage1      1     clk_reg  0.0004          no                              synchronizer
u_regs.u_core_running_sync.stage2      1     clk_reg  0.0004          no                              synchronizer
u_regs.u_irq_sync.stage1               1     clk_reg  0.0000          no                              synchronizer
u_regs.u_irq_sync.stage2               1     clk_reg  0.0000          no                              synchronizer
u_regs.u_request_sync.stage1           1     clk_core 0.0035          no                              synchronizer
u_regs.u_request_sync.stage2           1     clk_core 0.0035          no                              synchronizer
u_regs.wdata_input                     24    clk_reg  0.0148          no                              loads every cycle (no load condition)
u_regs.write_input                     1     clk_reg  0.0049          no                              loads every cycle (no load condition)
u_rst_core_core_sync
u_rst_core_core_sync.stage1            1     clk_core 0.0001          no                              synchronizer
u_rst_core_core_sync.stage2            1     clk_core 0.0001          no                              synchronizer
u_rst_core_in_sync
u_rst_core_in_sync.stage1              1     clk_in   0.0001          no                              synchronizer
u_rst_core_in_sync.stage2              1     clk_in   0.0001          no                              synchronizer
u_rst_core_nand_sync
u_rst_core_nand_sync.stage1            1     clk_nand 0.0002          no                              synchronizer
u_rst_core_nand_sync.stage2            1     clk_nand 0.0002          no                              synchronizer
u_rst_core_reg_sync
u_rst_core_reg_sync.stage1             1     clk_reg  0.0004          no                              synchronizer
u_rst_core_reg_sync.stage2             1     clk_reg  0.0004          no                              synchronizer
u_rst_in_core_sync
u_rst_in_core_sync.stage1              1     clk_core 0.0001          no                              synchronizer
u_rst_in_core_sync.stage2              1     clk_core 0.0001          no                              synchronizer
u_rst_in_in_sync
u_rst_in_in_sync.stage1                1     clk_in   0.0001          no                              synchronizer
u_rst_in_in_sync.stage2                1     clk_in   0.0001          no                              synchronizer
u_rst_reg_core_sync
u_rst_reg_core_sync.stage1             1     clk_core 0.0001          no                              synchronizer
u_rst_reg_core_sync.stage2             1     clk_core 0.0001          no                              synchronizer
u_rst_reg_reg_sync
u_rst_reg_reg_sync.stage1              1     clk_reg  0.0004          no                              synchronizer
u_rst_reg_reg_sync.stage2              1     clk_reg  0.0004          no                              synchronizer
u_write_path
u_write_path.aligned_mark              24    clk_core 0.3362          no                              long enable (``take`` and ``header_placed`` come from the ingress ``place``, through the header checks)
u_write_path.beat_pointer              24    clk_core 0.6728          no                              long enable (``take`` and ``header_placed`` come from the ingress ``place``, through the header checks)
u_write_path.dram_wr_addr              24    clk_core 0.6724          no                              port register
u_write_path.dram_wr_data              144   clk_core 1.0000          no                              port register
u_write_path.dram_wr_valid             1     clk_core 0.6731          no                              port register
u_write_path.end_aligned               1     clk_core 0.3365          no                              loads every cycle (no load condition)
u_write_path.end_beat                  24    clk_core 0.3362          no                              loads every cycle (no load condition)
u_write_path.end_written               1     clk_core 0.3366          no                              loads every cycle (no load condition)
u_write_path.force_pad                 1     clk_core 0.0000          no                              loads every cycle (no load condition)
u_write_path.hold_address              24    clk_core 0.6724          no                              long enable (``take`` and ``header_placed`` come from the ingress ``place``, through the header checks)
u_write_path.hold_aligned              1     clk_core 0.3365          no                              long enable (``take`` and ``header_placed`` come from the ingress ``place``, through the header checks)
u_write_path.hold_data                 128   clk_core 1.0000          no                              long enable (``take`` and ``header_placed`` come from the ingress ``place``, through the header checks)
u_write_path.hold_end                  1     clk_core 0.3365          no                              long enable (``take`` and ``header_placed`` come from the ingress ``place``, through the header checks)
u_write_path.hold_length               8     clk_core 0.0001          no                              long enable (``take`` and ``header_placed`` come from the ingress ``place``, through the header checks)
u_write_path.hold_pad                  1     clk_core 0.0000          no                              long enable (``take`` and ``header_placed`` come from the ingress ``place``, through the header checks)
u_write_path.hold_realign              1     clk_core 0.0000          no                              long enable (``take`` and ``header_placed`` come from the ingress ``place``, through the header checks)
u_write_path.hold_seq                  32    clk_core 0.3360          no                              long enable (``take`` and ``header_placed`` come from the ingress ``place``, through the header checks)
u_write_path.hold_start                25    clk_core 0.3359          no                              long enable (``take`` and ``header_placed`` come from the ingress ``place``, through the header checks)
u_write_path.hold_valid                1     clk_core 0.6731          no                              too small
u_write_path.port_aligned              1     clk_core 0.3365          u_write_path.u_gate_port        ``load``
u_write_path.port_end                  1     clk_core 0.3365          u_write_path.u_gate_port        ``load``
u_write_path.port_full                 1     clk_core 0.2021          no                              loads every cycle (no load condition)
u_write_path.port_length               8     clk_core 0.0001          u_write_path.u_gate_port        ``load``
u_write_path.port_pad                  1     clk_core 0.0000          u_write_path.u_gate_port        ``load``
u_write_path.port_realign              1     clk_core 0.0000          u_write_path.u_gate_port        ``load``
u_write_path.port_seq                  32    clk_core 0.3360          u_write_path.u_gate_port        ``load``
u_write_path.port_start                25    clk_core 0.3359          u_write_path.u_gate_port        ``load``
u_write_path.ready_seen                1     clk_core 0.0001          no                              port register
u_write_path.ring_full                 1     clk_core 0.0000          no                              loads every cycle (no load condition)
u_write_path.ring_ok                   1     clk_core 0.0001          no                              loads every cycle (no load condition)
u_write_path.segment_length            8     clk_core 0.0001          no                              loads every cycle (no load condition)
u_write_path.segment_pad               1     clk_core 0.0000          no                              loads every cycle (no load condition)
u_write_path.segment_seq               32    clk_core 0.3360          no                              loads every cycle (no load condition)
u_write_path.segment_start             25    clk_core 0.3359          no                              loads every cycle (no load condition)
u_write_path.segment_written           1     clk_core 0.3366          no                              loads every cycle (no load condition)
u_write_path.start_word                25    clk_core 0.3359          no                              long enable (``take`` and ``header_placed`` come from the ingress ``place``, through the header checks)
u_write_path.valid_seen                1     clk_core 0.6731          no                              loads every cycle (no load condition)
====================================== ===== ======== =============== =============================== =================================================================================================================================

Four configuration fields of ``u_regs`` (``interval_field``, ``target_field``, ``idle_field``, ``pad_field``) meet the rules but stay on ``clk_core``, because their reset values are not zero. The testbench holds ``rst_core_n`` low from time zero, so in Verilator a register takes its reset value only from a clock edge while reset is low, and a gated clock gives none. Gated, these fields read 0 after reset, and the first bench run failed ``regs``, ``read_capacity`` and ``write_capacity`` on exactly that. Every gated register resets to zero, which equals its initial value in the bench.

Gates
-----

The 22 new gates are listed below, and the twelve ``u_read_return.g_slot[N].u_gate`` of release 1.3 (144 flops each, enable ``stored_slot[N]``) are unchanged. Each instance path ends in ``.u_cell``, the ``sg13g2_slgcp_1``.

====================================== ======== ===== ================================================================================ =================================================================================
gate instance                          clock    flops enable                                                                           registers
====================================== ======== ===== ================================================================================ =================================================================================
u_desc_table.u_gate_extent.u_cell      clk_core 80    ``!clear && !retiring && retire && !retire_skip``                                extent_last, extent_start, span
u_desc_table.u_gate_wdata.u_cell       clk_core 48    ``append``                                                                       memory_wdata
u_desc_table.u_gate_tail.u_cell        clk_core 8     ``!clear && append``                                                             tail
u_ingress.u_gate_skid0.u_cell          clk_in   66    ``skid0_load``                                                                   skid0
u_ingress.u_gate_skid1.u_cell          clk_in   66    ``skid1_load``                                                                   skid1
u_journal.u_gate_fetch_index.u_cell    clk_core 9     ``!rewind && !replay_start && fetch``                                            fetch_pending_index
u_journal.u_gate_wdata.u_cell          clk_core 128   ``state == ENCODE``                                                              memory_wdata0, memory_wdata1
u_journal.u_gate_read_index.u_cell     clk_core 9     ``start_commit || start_fetch``                                                  read_index
u_journal.u_gate_read_word.u_cell      clk_core 114   ``decode_step``                                                                  read_word0, read_word1
u_journal.u_gate_record.u_cell         clk_core 124   ``record_load``                                                                  record0, record1, record_append, record_index
u_journal.u_gate_retire.u_cell         clk_core 81    ``commit_step``                                                                  retire_end, retire_last, retire_skip, retire_start
u_journal.g_entry[0..3].u_gate.u_cell  clk_core 448   ``!rewind && stage && (stage_tail == N)``, one gate for each entry N             stage_entry
u_journal.u_gate_stage_index.u_cell    clk_core 9     ``rewind || start_stage || (stage_mapped && (stage_index != checkpoint_index))`` stage_index
u_journal.u_gate_suspect.u_cell        clk_core 9     ``journal_fault && !read_suspect``                                               suspect_index
u_read_return.u_gate_out.u_cell        clk_core 145   ``depart``                                                                       out_data, out_last
u_read_sched.u_gate_fetch_index.u_cell clk_core 9     ``fetch_step``                                                                   fetch_index
u_read_sched.u_gate_next.u_cell        clk_core 48    ``!clear && !replay_start && !flush && fetching && fetch_done``                  next_end, next_start
u_regs.u_gate_commit_count.u_cell      clk_core 32    ``commit``                                                                       commit_count
u_write_path.u_gate_port.u_cell        clk_core 69    ``load``                                                                         port_aligned, port_end, port_length, port_pad, port_realign, port_seq, port_start
====================================== ======== ===== ================================================================================ =================================================================================

Enables that the table names by wire are defined as follows.

=================== =================== =========================================================================================================================================
wire                module              expression
=================== =================== =========================================================================================================================================
``skid0_load``      ``rbc_ingress``     ``((skid_count == 0) && taken && !fifo_push) || ((skid_count == 1) && fifo_push && taken) || (skid_count[1] && fifo_push)``
``skid1_load``      ``rbc_ingress``     ``((skid_count == 1) && !fifo_push && taken) || (skid_count[1] && taken)``
``operation_abort`` ``rbc_journal``     ``rewind && ((state == ENCODE) || (read_purpose == FOR_COMMIT))``
``decode_step``     ``rbc_journal``     ``!operation_abort && (state >= DECODE)``, the default branch of the state case
``commit_step``     ``rbc_journal``     ``decode_step && (read_purpose == FOR_COMMIT)``
``record_load``     ``rbc_journal``     ``(!operation_abort && (state == IDLE) && start_stage) || commit_step``
``fetch_step``      ``rbc_read_sched``  ``clear || replay_start || (!flush && ((fetching && fetch_done) || (fetch_mapped && !fetching && (fetch_index != stage_index))))``
``load``            ``rbc_write_path``  ``!dram_wr_valid && port_free && hold_valid && ring_ok && !stop && !rewind && !descriptors_full && !extents_full``
``depart``          ``rbc_read_return`` ``head_valid && (&room) && !halt && !discard``
``write_*``         ``rbc_regs``        ``do_write && (hold_address == field address)``, with ``do_write = (request_toggle_core != request_seen) && !journal_wait && hold_write``
=================== =================== =========================================================================================================================================

Most enables come from registers through a few gates. The deepest are those of ``u_journal.u_gate_stage_index``, ``u_journal.u_gate_record`` and ``u_journal.u_gate_read_index`` (``start_stage`` and ``start_fetch`` pass the 9-bit ``records_held`` subtraction and four 9-bit map compares), ``u_read_sched.u_gate_fetch_index`` (four 9-bit map compares), ``u_write_path.u_gate_port`` (the 9-bit ``descriptors_full`` sum) and ``u_read_return.u_gate_out`` (the twelve-way slot select). These are the first to check against the gate setup at the slow corner.

``u_read_return.out_data`` has a new-value upper bound of 1.0 in the power data, because that bound adds the toggle rates of 144 bits. It loads on ``depart``, and ``out_valid``, a pulse for each departure, toggles 0.673 times a cycle, so the group loads about one cycle in three.

Totals
------

======================================= ======== ====== ======= ======== =====
item                                    clk_core clk_in clk_reg clk_nand total
======================================= ======== ====== ======= ======== =====
new gates                               20       2      0       0        22
flops behind new gates                  1370     132    0       0        1502
flops behind the release 1.3 slot gates 1728     0      0       0        1728
======================================= ======== ====== ======= ======== =====

The 8751 flops of the power data split as follows.

=================================================== =====
class                                               flops
=================================================== =====
gated, new gates                                    1502
gated, slot gates of release 1.3                    1728
ungated, loads every cycle or on most cycles        1960
ungated, long enable                                1471
ungated, crossing                                   1173
ungated, port register                              628
ungated, enable from the register handshake         83
ungated, too small                                  129
ungated, synchronizer                               54
ungated, not in the RTL (scan lockups, spare cells) 23
=================================================== =====

The long-enable class is made up as follows.

=============================================================================================== ===== ==========================================================================
registers                                                                                       flops what the enable passes
=============================================================================================== ===== ==========================================================================
``u_ingress`` packer and sequence registers, ``word_data``, ``pad_timer``, ``retx_pending_seq`` 424   32-bit header checks (``seq_ok``, ``duplicate``), 16-bit pad timer compare
``u_write_path`` stage one (``hold_*``), ``beat_pointer``, ``start_word``, ``aligned_mark``     294   ``take`` and ``header_placed``, which come from the ingress header checks
``u_nand0..3.page_end``                                                                         320   ``lane_valid``, behind the read-return SEC-DED decode
``u_read_sched`` open and staged extent, ``start_beat``, ``read_stop``                          248   24-bit close compare, 16-bit idle compare, 24-bit ``issue_last``
``u_journal`` checkpoint, append, replay and map registers                                      128   ``read_double`` of the journal decode, ``ring_empty``
``u_desc_table.head``, ``oldest_seq``, ``read_pointer``, ``reads_left``                         57    24-bit ``in_extent`` compare
=============================================================================================== ===== ==========================================================================

