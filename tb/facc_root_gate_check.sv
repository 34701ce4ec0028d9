package facc_root_gate_check_pkg;
  int banks_found = 0;
  bit counted = 1'b0;
endpackage

// Bound to the gate cell rather than to its wrapper, so that the check also runs on a
// flattened copy of the RTL, where only the cell instances keep their names.
module facc_root_gate_check (
  input wire clk,
  input wire enable
);

  int bank;
  longint checked;

  // bank number from the instance path, none for other gates
  initial begin
    string path;
    string number;
    bank = -1;
    checked = 0;
    path = $sformatf("%m");
    for (int index = 0; index + 9 <= path.len(); index++) begin
      if (path.substr(index, index + 8) == "gen_bank[") begin
        number = "";
        for (int digit = index + 9; digit < path.len() && path[digit] >= "0" && path[digit] <= "9"; digit++)
          number = {number, path.substr(digit, digit)};
        if (number.len() != 0 && path.substr(index + 9 + number.len(), index + 9 + number.len() + 19) == "].u_bank.u_root_gate")
          bank = number.atoi();
      end
    end
    if (bank >= 0)
      facc_root_gate_check_pkg::banks_found++;
  end

  always @(posedge clk) begin
    if (bank >= 0 && facc_tb.bank_idle(bank)) begin
      checked++;
      if (enable !== 1'b0)
        facc_tb.fail($sformatf("root clock gate of bank %0d open while the bank has nothing to do", bank));
    end
  end

  // a renamed instance must not leave the check empty
  final begin
    if (facc_tb.test_name == "idle" && !facc_root_gate_check_pkg::counted) begin
      facc_root_gate_check_pkg::counted = 1'b1;
      if (facc_root_gate_check_pkg::banks_found != facc_tb.num_banks)
        $error("BENCH FAIL idle: %0d bank root clock gates found for %0d banks", facc_root_gate_check_pkg::banks_found,
               facc_tb.num_banks);
    end
    if (bank >= 0 && facc_tb.test_name == "idle" && checked == 0)
      $error("BENCH FAIL idle: root clock gate of bank %0d never checked", bank);
  end

endmodule

bind ICGx1_ASAP7_75t_R facc_root_gate_check u_root_gate_check (
  .clk    (CLK),
  .enable (ENA)
);
