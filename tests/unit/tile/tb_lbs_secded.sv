// SEC-DED codec testbench

module tb_lbs_secded;

  logic [63:0] data72;
  logic [7:0]  check72;
  logic [71:0] code72;
  logic [63:0] out72;
  logic        corrected72;
  logic        uncorrectable72;
  logic [31:0] data39;
  logic [6:0]  check39;
  logic [38:0] code39;
  logic [31:0] out39;
  logic        corrected39;
  logic        uncorrectable39;
  logic [6:0]  data12;
  logic [4:0]  check12;
  logic [11:0] code12;
  logic [6:0]  out12;
  logic        corrected12;
  logic        uncorrectable12;
  int          errors = 0;
  int          cases = 0;

  lbs_secded_72_64_enc u_enc72 (.data (data72), .check (check72));
  lbs_secded_72_64_dec u_dec72 (.code (code72), .data (out72), .corrected (corrected72), .uncorrectable (uncorrectable72));
  lbs_secded_39_32_enc u_enc39 (.data (data39), .check (check39));
  lbs_secded_39_32_dec u_dec39 (.code (code39), .data (out39), .corrected (corrected39), .uncorrectable (uncorrectable39));
  lbs_secded_12_7_enc u_enc12 (.data (data12), .check (check12));
  lbs_secded_12_7_dec u_dec12 (.code (code12), .data (out12), .corrected (corrected12), .uncorrectable (uncorrectable12));

  // Check one damaged code word against the expected outcome
  task automatic expect_outcome(input string name, input int first, input int second, input bit good_data, input bit corrected,
                                input bit uncorrectable, input bit expect_corrected, input bit expect_uncorrectable);
    cases++;
    if (!good_data || corrected != expect_corrected || uncorrectable != expect_uncorrectable) begin
      errors++;
      if (errors < 10) begin
        $display("ERROR %s bits %0d and %0d: data %0b corrected %0b uncorrectable %0b", name, first, second, good_data,
                 corrected, uncorrectable);
      end
    end
  endtask

  initial begin
    for (int trial = 0; trial < 4; trial++) begin
      data72 = {$urandom(), $urandom()};
      data39 = $urandom();
      data12 = 7'($urandom());
      #1;

      // Clean words
      code72 = {check72, data72};
      code39 = {check39, data39};
      code12 = {check12, data12};
      #1;
      expect_outcome("clean 72", -1, -1, out72 == data72, corrected72, uncorrectable72, 1'b0, 1'b0);
      expect_outcome("clean 39", -1, -1, out39 == data39, corrected39, uncorrectable39, 1'b0, 1'b0);
      expect_outcome("clean 12", -1, -1, out12 == data12, corrected12, uncorrectable12, 1'b0, 1'b0);

      // Single errors are corrected
      for (int first = 0; first < 72; first++) begin
        code72 = {check72, data72} ^ (72'(1) << first);
        #1;
        expect_outcome("single 72", first, -1, out72 == data72, corrected72, uncorrectable72, 1'b1, 1'b0);
      end
      for (int first = 0; first < 39; first++) begin
        code39 = {check39, data39} ^ (39'(1) << first);
        #1;
        expect_outcome("single 39", first, -1, out39 == data39, corrected39, uncorrectable39, 1'b1, 1'b0);
      end
      for (int first = 0; first < 12; first++) begin
        code12 = {check12, data12} ^ (12'(1) << first);
        #1;
        expect_outcome("single 12", first, -1, out12 == data12, corrected12, uncorrectable12, 1'b1, 1'b0);
      end

      // Double errors are flagged and leave the data bits as stored
      for (int first = 0; first < 72; first++) begin
        for (int second = first + 1; second < 72; second++) begin
          code72 = {check72, data72} ^ (72'(1) << first) ^ (72'(1) << second);
          #1;
          expect_outcome("double 72", first, second, out72 == code72[63:0], corrected72, uncorrectable72, 1'b0, 1'b1);
        end
      end
      for (int first = 0; first < 39; first++) begin
        for (int second = first + 1; second < 39; second++) begin
          code39 = {check39, data39} ^ (39'(1) << first) ^ (39'(1) << second);
          #1;
          expect_outcome("double 39", first, second, out39 == code39[31:0], corrected39, uncorrectable39, 1'b0, 1'b1);
        end
      end
      for (int first = 0; first < 12; first++) begin
        for (int second = first + 1; second < 12; second++) begin
          code12 = {check12, data12} ^ (12'(1) << first) ^ (12'(1) << second);
          #1;
          expect_outcome("double 12", first, second, out12 == code12[6:0], corrected12, uncorrectable12, 1'b0, 1'b1);
        end
      end
      $display("trial %0d: %0d cases, %0d errors", trial, cases, errors);
    end

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d of %0d cases", errors, cases);
    end
    $display("PASS: %0d cases", cases);
    $finish;
  end

endmodule
