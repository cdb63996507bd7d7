// Read probes on the partitions' macro models, with gated macro clocks

// The probes of the project's bench sample each macro on its own read
// clock, which stops between reads once the macro clocks are gated. Here
// they sample on the bench's core clock instead, and also check that each
// gated clock rises exactly in the cycles whose enable is high.

// Filled by the probes at every falling edge, read by the bench's read check.
// Macros are numbered as on the table-write bus: ptr0, ptr1, rec0 to rec3,
// dense0 to dense2.
package mgt_tb_probe_pkg;
  bit [8:0] placed [4] = '{9'd0, 9'd0, 9'd0, 9'd0};
  bit [8:0] read_enable [4];
  logic [63:0] read_word [4][9];
endpackage

// The probe finds its pipe and macro in its own instance path, which keeps
// the u_lookup<p> and u_<macro><n> names in the RTL and in every netlist.
module mgt_tb_read_probe (
  input wire        clk,
  input wire        enable,
  input wire [63:0] word,
  input wire        read_clk,
  input wire        write_clk,
  input wire        write_enable
);

  int pipe = -1;
  int macro = -1;

  function automatic int find(input string text, input string key, input int from);
    for (int i = from; i + key.len() <= text.len(); i++) begin
      if (text.substr(i, i + key.len() - 1) == key) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int digit_after(input string text, input string key, input int from);
    int at;

    at = find(text, key, from);
    if (at < 0 || at + key.len() >= text.len()) begin
      return -1;
    end
    if (text.getc(at + key.len()) < "0" || text.getc(at + key.len()) > "9") begin
      return -1;
    end
    return text.getc(at + key.len()) - "0";
  endfunction

  initial begin
    string path;
    int from;
    int number;

    path = $sformatf("%m");
    from = find(path, "u_lookup", 0);
    pipe = digit_after(path, "u_lookup", 0);
    if (from >= 0 && pipe >= 0 && pipe < 4) begin
      number = digit_after(path, "u_ptr", from);
      if (number >= 0 && number < 2) begin
        macro = number;
      end
      number = digit_after(path, "u_rec", from);
      if (number >= 0 && number < 4) begin
        macro = 2 + number;
      end
      number = digit_after(path, "u_dense", from);
      if (number >= 0 && number < 3) begin
        macro = 6 + number;
      end
    end
    if (pipe < 0 || pipe > 3 || macro < 0) begin
      $display("ERROR: read probe %s names no partition macro", path);
      pipe = -1;
      macro = -1;
    end else begin
      mgt_tb_probe_pkg::placed[pipe][macro] = 1'b1;
    end
  end

  // The falling edge sees the enable and address that the next rising edge
  // samples, and the word of the last read.
  always @(negedge clk) begin
    if (macro >= 0) begin
      mgt_tb_probe_pkg::read_enable[pipe][macro] = enable;
      mgt_tb_probe_pkg::read_word[pipe][macro] = word;
    end
  end

  // Gated clocks
  // Each gated clock rises once in a cycle whose enable the falling edge
  // before saw high, and never in another. The kit models have no delay,
  // so its edge falls on the core clock's.
  int read_rises = 0;
  int write_rises = 0;
  bit read_expected = 1'b0;
  bit write_expected = 1'b0;
  bit started = 1'b0;

  always @(posedge read_clk) begin
    read_rises = read_rises + 1;
  end

  always @(posedge write_clk) begin
    write_rises = write_rises + 1;
  end

  always @(negedge clk) begin
    if (macro >= 0 && started && read_rises != (read_expected ? 1 : 0)) begin
      $error("pipe %0d macro %0d: read clock rose %0d times with the read enable %0b",
             pipe, macro, read_rises, read_expected);
    end
    if (macro >= 0 && started && write_rises != (write_expected ? 1 : 0)) begin
      $error("pipe %0d macro %0d: write clock rose %0d times with the write enable %0b",
             pipe, macro, write_rises, write_expected);
    end
    read_rises = 0;
    write_rises = 0;
    read_expected = (enable === 1'b1);
    write_expected = (write_enable === 1'b1);
    started = (enable !== 1'bx) && (write_enable !== 1'bx);
  end

endmodule

bind fakeregfile_128x64 mgt_tb_read_probe u_read_probe (
  .clk          (mgt_tb.core_clk),
  .enable       (ren_in),
  .word         (rdata_out),
  .read_clk     (rclk),
  .write_clk    (wclk),
  .write_enable (wen_in)
);

bind fakeregfile_64x64 mgt_tb_read_probe u_read_probe (
  .clk          (mgt_tb.core_clk),
  .enable       (ren_in),
  .word         (rdata_out),
  .read_clk     (rclk),
  .write_clk    (wclk),
  .write_enable (wen_in)
);
