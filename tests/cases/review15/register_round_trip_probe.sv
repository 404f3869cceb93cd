module register_round_trip_probe (
    input        clk_core,
    input        clk_reg,
    input        rst_port_n,
    input        rst_handshake_n,
    input        request_toggle,
    input        request_toggle_core,
    input        reg_req,
    input        reg_ack,
    input        reg_write,
    input [11:0] reg_addr
);

`ifndef REQUEST_STAGES
`define REQUEST_STAGES 3
`endif

  int stages_expected = `REQUEST_STAGES;
  int edges = -1;
  realtime toggle_at = 0.0;
  bit near_edge = 0;
  int requests_seen = 0;
  int wrong = 0;
  int skipped = 0;
  int sync_latency[int];
  int round_trip[string][int];

  // request toggle to the core: clk_core edges, counted from the first one after the change

  always @(request_toggle) begin
    if (rst_port_n && rst_handshake_n) begin
      edges = 0;
      toggle_at = $realtime;
      near_edge = 0;
    end else begin
      edges = -1;
    end
  end

  always @(negedge rst_handshake_n)
    edges = -1;

  always @(posedge clk_core) begin
    if (edges >= 0) begin
      edges++;
      if (edges == 1 && $realtime - toggle_at < 0.1)
        near_edge = 1;
      #0.01;
      if (edges >= 0 && request_toggle_core == request_toggle) begin
        if (near_edge) begin
          skipped++;
        end else begin
          requests_seen++;
          sync_latency[edges] = sync_latency.exists(edges) ? sync_latency[edges] + 1 : 1;
          if (edges != stages_expected) begin
            wrong++;
            if (wrong <= 5)
              $display("PROBE FAIL [%0t] the request toggle reached the core on edge c%0d, expected c%0d", $time,
                       edges, stages_expected);
          end
        end
        edges = -1;
      end
    end
  end

  // reg_req to reg_ack, in clk_reg edges from the one that first samples the request

  int reg_edges = -1;
  string kind;

  always @(posedge clk_reg) begin
    if (!rst_port_n) begin
      reg_edges = -1;
    end else if (reg_edges == -1 && reg_req && !reg_ack) begin
      reg_edges = 0;
      if (reg_write)
        kind = "write";
      else if (reg_addr >= 12'h05c && reg_addr <= 12'h06b)
        kind = "journal read";
      else
        kind = "read";
    end
    if (reg_edges >= 0) begin
      reg_edges++;
      #0.01;
      if (reg_ack) begin
        round_trip[kind][reg_edges] = round_trip[kind].exists(reg_edges) ? round_trip[kind][reg_edges] + 1 : 1;
        reg_edges = -3;
      end
    end else if (reg_edges == -3 && !reg_req) begin
      reg_edges = -1;
    end
  end

  final begin
    string line;
    line = "";
    foreach (sync_latency[latency])
      line = {line, $sformatf(" c%0d:%0d", latency, sync_latency[latency])};
    $display("PROBE request toggle to the core:%s, %0d near a core edge not counted", line, skipped);
    foreach (round_trip[name]) begin
      line = "";
      foreach (round_trip[name][count])
        line = {line, $sformatf(" %0d:%0d", count, round_trip[name][count])};
      $display("PROBE reg_ack after a %s, clk_reg edges:%s", name, line);
    end
    if (requests_seen == 0)
      $display("PROBE NONE");
    else if (wrong == 0)
      $display("PROBE PASS");
    else
      $display("PROBE FAIL");
  end

endmodule

bind rbc_regs register_round_trip_probe u_register_round_trip_probe (.*);
