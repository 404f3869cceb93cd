module retx_rewind_monitor (
    input        clk_core,
    input        clk_in,
    input        rst_fifo_n,
    input        rst_link_n,
    input        rewind,
    input        retx_request,
    input [31:0] retx_request_seq,
    input        retx_pending,
    input        retx_idle,
    input        link_retx_valid,
    input        in_retx_valid,
    input [31:0] in_retx_seq
);

  // core cycles from a request until its number is on in_retx_seq; a request in flight takes one
  // round trip of the toggle and a pending one two, about 20 cycles at 7.692 ns
  localparam int BOUND = 40;

  int requests = 0;
  int rewinds = 0;
  int busy_requests = 0;
  int busy_rewinds = 0;
  int pending_requests = 0;
  int flight_requests = 0;
  int delivered = 0;
  int violations = 0;
  int longest = 0;
  int longest_busy = 0;
  bit waiting = 0;
  bit waiting_busy = 0;
  int age = 0;
  logic [31:0] latest_seq;

  always @(posedge clk_core) begin
    if (!rst_fifo_n) begin
      waiting = 0;
    end else begin
      if (waiting && rst_link_n) begin
        age++;
        if (age > BOUND) begin
          violations++;
          $display("RETX FAIL [%0t] request for %08x not on the port %0d core cycles after it was made", $time,
                   latest_seq, age);
          waiting = 0;
        end
      end
      if (retx_request) begin
        bit busy;
        busy = retx_pending || !retx_idle || link_retx_valid;
        requests++;
        busy_requests += busy;
        pending_requests += retx_pending;
        flight_requests += !retx_idle;
        if (rewind) begin
          rewinds++;
          busy_rewinds += busy;
          if (busy)
            $display("RETX [%0t] rewind to %08x with the handshake busy: pending %b, toggle in flight %b, link holding %b",
                     $time, retx_request_seq, retx_pending, !retx_idle, link_retx_valid);
        end
        latest_seq = retx_request_seq;
        waiting = 1;
        waiting_busy = busy;
        age = 0;
      end
    end
  end

  always @(posedge clk_in)
    if (waiting && in_retx_valid && in_retx_seq == latest_seq) begin
      delivered++;
      if (age > longest)
        longest = age;
      if (waiting_busy && age > longest_busy)
        longest_busy = age;
      waiting = 0;
    end

  final begin
    $display("RETX %0d requests (%0d with the handshake busy, %0d while one was pending, %0d with a toggle in flight), %0d rewinds (%0d with it busy), %0d last requests on the port, longest %0d core cycles (%0d when busy)",
             requests, busy_requests, pending_requests, flight_requests, rewinds, busy_rewinds, delivered, longest,
             longest_busy);
    if (violations != 0)
      $display("RETX FAIL");
    else if (requests == 0)
      $display("RETX NONE");
    else
      $display("RETX PASS");
  end

endmodule

bind rbc_ingress retx_rewind_monitor u_retx_rewind_monitor (.*);
