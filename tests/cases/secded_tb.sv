module secded_tb;

  // the first words of each code get every pair of flipped bits, the others a sample
  localparam int FULL_PAIR_WORDS = 4;
  localparam int SAMPLED_PAIRS = 256;
  localparam int SHOWN_FAILURES = 5;

  // (72,64) codec
  logic [63:0] data72 = '0;
  wire [71:0] code72;
  logic [71:0] received72 = '0;
  wire [63:0] decoded72;
  wire single72, double72;

  // (64,57) codec
  logic [56:0] data64 = '0;
  wire [63:0] code64;
  logic [63:0] received64 = '0;
  wire [56:0] decoded64;
  wire single64, double64;

  rbc_secded72_enc u_enc72 (.data(data72), .code(code72));
  rbc_secded72_dec u_dec72 (.code(received72), .data(decoded72), .single(single72), .double(double72));
  rbc_secded64_enc u_enc64 (.data(data64), .code(code64));
  rbc_secded64_dec u_dec64 (.code(received64), .data(decoded64), .single(single64), .double(double64));

  // tallies by unit and kind
  int checked[string];
  int wrong[string];
  int failures = 0;

  function automatic string unit_name(int width, string kind);
    return $sformatf("%s%0d %s", kind == "codeword" ? "enc" : "dec", width, kind);
  endfunction

  function automatic void tally(int width, string kind, bit good, string detail);
    string name = unit_name(width, kind);
    checked[name] = checked.exists(name) ? checked[name] + 1 : 1;
    if (!wrong.exists(name))
      wrong[name] = 0;
    if (good)
      return;
    wrong[name]++;
    if (failures < SHOWN_FAILURES)
      $display("SECDED FAIL %s: %s", name, detail);
    failures++;
  endfunction

  task automatic encode(input int width, input logic [63:0] data, output logic [71:0] code);
    if (width == 72) begin
      data72 = data;
      #1 code = code72;
    end else begin
      data64 = data[56:0];
      #1 code = {8'd0, code64};
    end
  endtask

  task automatic decode(input int width, input logic [71:0] code, output logic [63:0] data,
                        output logic single_flag, output logic double_flag);
    if (width == 72) begin
      received72 = code;
      #1;
      data = decoded72;
      single_flag = single72;
      double_flag = double72;
    end else begin
      received64 = code[63:0];
      #1;
      data = {7'd0, decoded64};
      single_flag = single64;
      double_flag = double64;
    end
  endtask

  function automatic string outcome(logic [63:0] data, logic single_flag, logic double_flag);
    return $sformatf("data %h single %b double %b", data, single_flag, double_flag);
  endfunction

  task automatic check_word(input int width, input int index, input logic [63:0] data, input logic [71:0] code);
    logic [71:0] produced;
    logic [63:0] decoded;
    logic single_flag, double_flag;
    int first, second;

    encode(width, data, produced);
    tally(width, "codeword", produced === code,
          $sformatf("data %h gives %h, not %h", data, produced, code));

    decode(width, code, decoded, single_flag, double_flag);
    tally(width, "clean", {decoded, single_flag, double_flag} === {data, 2'b00},
          $sformatf("codeword %h gives %s", code, outcome(decoded, single_flag, double_flag)));

    // data bits, check bits and the parity bit alike
    for (int position = 0; position < width; position++) begin
      decode(width, code ^ (72'd1 << position), decoded, single_flag, double_flag);
      tally(width, "single", {decoded, single_flag, double_flag} === {data, 2'b10},
            $sformatf("bit %0d of %h flipped gives %s", position, code, outcome(decoded, single_flag, double_flag)));
    end

    // the data is not checked, because a double error leaves it undefined
    if (index < FULL_PAIR_WORDS) begin
      for (first = 0; first < width; first++)
        for (second = first + 1; second < width; second++) begin
          decode(width, code ^ (72'd1 << first) ^ (72'd1 << second), decoded, single_flag, double_flag);
          tally(width, "double", {single_flag, double_flag} === 2'b01,
                $sformatf("bits %0d and %0d of %h flipped give %s", first, second, code,
                          outcome(decoded, single_flag, double_flag)));
        end
    end else begin
      repeat (SAMPLED_PAIRS) begin
        first = $urandom_range(width - 1);
        second = $urandom_range(width - 2);
        if (second >= first)
          second++;
        decode(width, code ^ (72'd1 << first) ^ (72'd1 << second), decoded, single_flag, double_flag);
        tally(width, "double", {single_flag, double_flag} === 2'b01,
              $sformatf("bits %0d and %0d of %h flipped give %s", first, second, code,
                        outcome(decoded, single_flag, double_flag)));
      end
    end
  endtask

  initial begin
    string path;
    string line;
    int file;
    int width;
    logic [63:0] data;
    logic [71:0] code;
    int count[int];
    bit failed;

    if (!$value$plusargs("vectors=%s", path))
      path = "tests/cases/secded_vectors.txt";
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SECDED FAIL vectors: cannot open %s", path);
      $fatal(1, "secded: no vectors");
    end

    failed = 0;
    count[72] = 0;
    count[64] = 0;
    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line[0] == "#" || line == "\n")
        continue;
      if ($sscanf(line, "%d %h %h", width, data, code) != 3 || !count.exists(width)) begin
        $display("SECDED FAIL vectors: unreadable line %s", line);
        failed = 1;
        continue;
      end
      check_word(width, count[width], data, code);
      count[width]++;
    end
    $fclose(file);

    foreach (checked[name])
      $display("SECDED COUNT %s %0d %0d", name, checked[name], wrong[name]);
    foreach (count[code_width])
      if (count[code_width] == 0) begin
        $display("SECDED FAIL vectors: none for the %0d-bit code", code_width);
        failed = 1;
      end

    if (failed || failures > 0) begin
      $display("SECDED FAIL %0d mismatches", failures);
      $fatal(1, "secded: codec mismatches");
    end
    $display("SECDED PASS");
    $finish;
  end

endmodule
