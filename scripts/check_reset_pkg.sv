// ----------------------------------------------------------------
// check_reset_pkg.sv
// Port checks shared by the reset benches
// ----------------------------------------------------------------

package check_reset_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  int findings = 0;
  int reported[string];

  function automatic int unknown_bits(input logic [255:0] value, input int width);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        count++;
      end
    end
    return count;
  endfunction

  // Names the first few unknown bits of a port
  function automatic string unknown_list(input logic [255:0] value, input int width);
    string text;
    int listed;
    text = "";
    listed = 0;
    for (int bit_index = 0; bit_index < width && listed < 8; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        text = {text, listed == 0 ? "" : " ", $sformatf("%0d", bit_index)};
        listed++;
      end
    end
    return text;
  endfunction

  // Only the first finding of each port is printed, the rest are counted
  function automatic void finding(input string name, input string text);
    findings++;
    if (!reported.exists(name)) begin
      reported[name] = 0;
      $display("reset check: %s", text);
    end
    reported[name]++;
  endfunction

  function automatic void expect_known(input string name, input logic [255:0] value,
                                       input int width, input int cycle);
    int count;
    count = unknown_bits(value, width);
    if (count != 0) begin
      finding(name, $sformatf("%s has %0d of %0d bits unknown at cycle %0d (bits %s)",
                              name, count, width, cycle, unknown_list(value, width)));
    end
  endfunction

  function automatic void expect_zero(input string name, input logic [255:0] value,
                                      input int width, input int cycle);
    if (unknown_bits(value, width) == 0 && value != '0) begin
      finding({name, " value"}, $sformatf("%s is 'h%0h at cycle %0d, expected 0",
                                          name, value, cycle));
    end
  endfunction

  function automatic void summary(input string top_name);
    foreach (reported[name]) begin
      $display("reset check: %s, %0d findings", name, reported[name]);
    end
    if (findings != 0) begin
      $display("reset check: FAIL %s, %0d findings", top_name, findings);
      $error("unknown or wrong outputs after reset");
    end else begin
      $display("reset check: PASS %s", top_name);
    end
  endfunction

endpackage
