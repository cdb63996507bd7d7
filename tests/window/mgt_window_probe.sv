// Traffic window: the rising core_clk edges at which all four pipes take a header
`timescale 1ns/1ps

module mgt_window_probe;

  localparam int PIPES = 4;

  // A partition takes a header at an edge where hdr_valid is high at its
  // pin and its own reset register has let go, as its ingress stage does.
  // A netlist has no register of that name (WINDOW_NETLIST), so the probe
  // keeps its own copy of each partition's reset register.
`ifdef WINDOW_NETLIST
  reg [PIPES-1:0] rst_n_q = '0;
  always @(posedge mgt_tb.dut.core_clk) begin
    rst_n_q <= {mgt_tb.dut.u_lookup3.rst_n, mgt_tb.dut.u_lookup2.rst_n,
                mgt_tb.dut.u_lookup1.rst_n, mgt_tb.dut.u_lookup0.rst_n};
  end
  wire [PIPES-1:0] taken = rst_n_q & {
    mgt_tb.dut.u_lookup3.hdr_valid,
    mgt_tb.dut.u_lookup2.hdr_valid,
    mgt_tb.dut.u_lookup1.hdr_valid,
    mgt_tb.dut.u_lookup0.hdr_valid
  };
`else
  wire [PIPES-1:0] taken = {
    mgt_tb.dut.u_lookup3.hdr_valid & mgt_tb.dut.u_lookup3.rst_n_q,
    mgt_tb.dut.u_lookup2.hdr_valid & mgt_tb.dut.u_lookup2.rst_n_q,
    mgt_tb.dut.u_lookup1.hdr_valid & mgt_tb.dut.u_lookup1.rst_n_q,
    mgt_tb.dut.u_lookup0.hdr_valid & mgt_tb.dut.u_lookup0.rst_n_q
  };
`endif

  longint all_edges = 0;
  longint any_edges = 0;
  longint first_edge = 0;
  longint last_edge = 0;
  realtime first_ns = 0.0;
  realtime last_ns = 0.0;
  realtime previous_ns = 0.0;
  realtime period_ns = 0.0;

  always @(posedge mgt_tb.dut.core_clk) begin
    // The header group register has no reset, so its value at the first
    // edge shows whether the run started from a random state.
`ifndef WINDOW_NETLIST
    if (mgt_tb.edge_no == 1) begin
      $display("WINDOW start_group %h", mgt_tb.dut.u_lookup0.u_ingress.group);
    end
`endif
    if (mgt_tb.edge_no == 2) begin
      period_ns = $realtime - previous_ns;
    end
    previous_ns = $realtime;

    if (|taken) begin
      any_edges++;
    end
    if (&taken) begin
      if (all_edges == 0) begin
        first_edge = mgt_tb.edge_no;
        first_ns = $realtime;
      end
      last_edge = mgt_tb.edge_no;
      last_ns = $realtime;
      all_edges++;
    end
  end

  final begin
    $display("WINDOW edges %0d first_edge %0d last_edge %0d first_ns %0.3f last_ns %0.3f period_ns %0.3f any_edges %0d total_edges %0d",
             all_edges, first_edge, last_edge, first_ns, last_ns, period_ns, any_edges, mgt_tb.edge_no);
  end

endmodule
