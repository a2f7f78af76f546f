// Bank model for simulation: a write replaces the word, and one bit of a chosen instance can be stuck

// Banks that took the stuck bit, over every instance
package fakeram_stuck_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  int selected_banks = 0;
endpackage

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  timeunit 1ns;
  timeprecision 1ps;

  import fakeram_stuck_pkg::selected_banks;

  logic [63:0] memory [256];
  logic [63:0] stuck_mask;
  logic [63:0] stuck_value;

  // A path component equal to the token, so u_bank_1 never matches u_bank_10 or u_bank_1x
  function automatic bit is_separator(byte character);
    return character == "." || character == "/" || character == "\\" || character == " "
        || character == "[" || character == "]";
  endfunction

  function automatic bit has_component(string path, string token);
    int last;
    last = path.len() - token.len();
    for (int start = 0; start <= last; start++) begin
      if (path.substr(start, start + token.len() - 1) == token
          && (start == 0 || is_separator(path[start - 1]))
          && (start == last || is_separator(path[start + token.len()])))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // +stuck_bank=u_partition_5,u_bank_3 names the instance by comma-separated path components.
  // The gate-level flattener renames every instance that it keeps to u_ and its netlist name
  // (u_partition_5 becomes u_u_partition_5), so a component also matches with that prefix.
  function automatic bit selected(string path, string selection);
    string token;
    int first;
    first = 0;
    for (int index = 0; index <= selection.len(); index++) begin
      if (index == selection.len() || selection[index] == ",") begin
        token = selection.substr(first, index - 1);
        if (index > first && !has_component(path, token) && !has_component(path, {"u_", token}))
          return 1'b0;
        first = index + 1;
      end
    end
    return selection.len() > 0;
  endfunction

  initial begin : stuck_bit_setup
    string selection;
    string path;
    int bit_index;
    int value;
    stuck_mask = '0;
    stuck_value = '0;
    path = $sformatf("%m");
    if ($value$plusargs("stuck_bank=%s", selection) && selected(path, selection)) begin
      bit_index = 0;
      value = 1;
      void'($value$plusargs("stuck_bit=%d", bit_index));
      void'($value$plusargs("stuck_value=%d", value));
      stuck_mask[bit_index] = 1'b1;
      stuck_value = value != 0 ? stuck_mask : '0;
      selected_banks++;
      $display("note: bank %s reads bit %0d stuck at %0d", path, bit_index, value != 0);
    end
  end

  // Stop a run whose selection matches no bank. It would otherwise go on with every bank intact
  // and blame the design for the missing fail flag.
  initial begin : stuck_bit_check
    string selection;
    #1ps;
    if ($value$plusargs("stuck_bank=%s", selection) && selected_banks == 0)
      $fatal(1, "+stuck_bank=%s matches no bank", selection);
  end

  // Read data follows the edge, old contents on a write as in the kit's model
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= (memory[addr_in] & ~stuck_mask) | stuck_value;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
