module reset_window_monitor (
    input link_clock,
    input host_clock,
    input nand_clock,
    input rst_in_n,
    input rst_core_n,
    input rst_reg_n,
    input link_side_reset_n,
    input fifo_core_reset_n,
    input host_side_reset_n,
    input handshake_core_reset_n,
    input core_reset_core_n,
    input core_reset_nand_n,
    input in_valid,
    input in_ready,
    input in_retx_valid,
    input in_retx_ready,
    input reg_ack,
    input nand0_wr_valid,
    input nand0_wr_ready,
    input nand1_wr_valid,
    input nand1_wr_ready,
    input nand2_wr_valid,
    input nand2_wr_ready,
    input nand3_wr_valid,
    input nand3_wr_ready
);

  int violations = 0;
  int link_transfers = 0;
  int register_acks = 0;
  int nand_transfers = 0;
  int nand_first = 0;
  int nand_together = 0;
  int nand_after = 0;
  realtime pin_release_at = 0.0;
  bit ready_pending = 0;
  bit previous_ack = 1'b0;

  task automatic violation(string what);
    violations++;
    $display("MONITOR FAIL [%0t] %s", $time, what);
  endtask

  // transfers at the ports

  always @(posedge link_clock) begin
    if (in_valid && in_ready) begin
      link_transfers++;
      if (!link_side_reset_n || !fifo_core_reset_n)
        violation($sformatf("link word accepted with the link side reset %b and the core side reset %b",
                            !link_side_reset_n, !fifo_core_reset_n));
    end
    if (in_retx_valid && in_retx_ready && (!link_side_reset_n || !fifo_core_reset_n))
      violation("retransmission request taken while one side of its handshake is in reset");
  end

  always @(posedge host_clock) begin
    if (reg_ack && !previous_ack) begin
      register_acks++;
      if (!host_side_reset_n || !handshake_core_reset_n)
        violation($sformatf("reg_ack rose with the port reset %b and the core handshake reset %b",
                            !host_side_reset_n, !handshake_core_reset_n));
    end
    previous_ack <= reg_ack;
  end

  always @(posedge nand_clock) begin
    if ((nand0_wr_valid && nand0_wr_ready) || (nand1_wr_valid && nand1_wr_ready) ||
        (nand2_wr_valid && nand2_wr_ready) || (nand3_wr_valid && nand3_wr_ready)) begin
      nand_transfers++;
      if (!core_reset_core_n || !core_reset_nand_n)
        violation("NAND word sent while the core or NAND domain is in reset");
    end
  end

  // release of each side, from the reset pins

  always @(posedge rst_in_n or posedge rst_core_n) begin
    pin_release_at = $realtime;
    ready_pending = 1;
  end

  always @(posedge link_side_reset_n)
    $display("MONITOR [%0t] link side of the FIFO released %0.1f ns after the pin, core side %s", $time,
             $realtime - pin_release_at, fifo_core_reset_n ? "released" : "still in reset");

  always @(posedge fifo_core_reset_n)
    $display("MONITOR [%0t] core side of the FIFO released %0.1f ns after the pin, link side %s", $time,
             $realtime - pin_release_at, link_side_reset_n ? "released" : "still in reset");

  always @(posedge in_ready)
    if (ready_pending) begin
      ready_pending = 0;
      $display("MONITOR [%0t] in_ready rose %0.1f ns after the pin", $time, $realtime - pin_release_at);
    end

  always @(posedge host_side_reset_n)
    $display("MONITOR [%0t] register port released, core handshake %s", $time,
             handshake_core_reset_n ? "released" : "still in reset");

  always @(posedge handshake_core_reset_n)
    $display("MONITOR [%0t] core handshake released, register port %s", $time,
             host_side_reset_n ? "released" : "still in reset");

  // Both releases fall on rising clock edges, and clk_nand rises with clk_core, so releases in one
  // time step count as together.
  realtime core_release_at = -1.0;
  realtime nand_release_at = -1.0;

  always @(posedge core_reset_core_n)
    core_release_at = $realtime;

  always @(posedge core_reset_nand_n)
    nand_release_at = $realtime;

  always @(posedge rst_core_n) begin
    core_release_at = -1.0;
    nand_release_at = -1.0;
    wait (core_release_at >= 0.0 && nand_release_at >= 0.0);
    if (nand_release_at < core_release_at)
      nand_first++;
    else if (nand_release_at == core_release_at)
      nand_together++;
    else
      nand_after++;
  end

  final begin
    $display("MONITOR %0d link transfers, %0d register acknowledgements, %0d NAND transfers checked, %0d violations",
             link_transfers, register_acks, nand_transfers, violations);
    $display("MONITOR NAND domain released before the core %0d times, with it %0d, after it %0d",
             nand_first, nand_together, nand_after);
    if (violations == 0 && link_transfers > 0 && register_acks > 0)
      $display("MONITOR PASS");
    else
      $display("MONITOR FAIL");
  end

endmodule

bind afyon_rbc reset_window_monitor u_reset_window_monitor (.*);
