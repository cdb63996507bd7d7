// AXI4-Lite master and register access

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CMD = 12'h00C;
  localparam logic [11:0] REG_WDATA = 12'h010;
  localparam logic [11:0] REG_RDATA = 12'h030;
  localparam logic [11:0] REG_INJECT = 12'h050;
  localparam logic [11:0] REG_ERRLOG = 12'h054;
  localparam logic [11:0] REG_REPAIRS = 12'h058;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h05C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h060;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] ANY_RESPONSE = 2'b11;

  // Each channel pair is served by its own process, and the tasks below only
  // queue a request and wait for it. Verilator inlines every task call, so
  // keeping the protocol code in one place keeps the bench quick to build.
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobes;
    logic [1:0] expected;
    logic [31:0] care;
    int address_delay;
    int data_delay;
    bit at_step;
    string what;
  } axi_request_t;

  axi_request_t write_requests [$];
  axi_request_t read_requests [$];
  event write_kick;
  event read_kick;
  int writes_queued = 0;
  int writes_done = 0;
  int reads_queued = 0;
  int reads_done = 0;
  logic [1:0] write_response = '0;
  bit write_completed = 1'b0;
  logic [31:0] read_data = '0;
  logic [1:0] read_response = '0;
  bit read_completed = 1'b0;

  bit axi_abort = 1'b0;
  bit bready_random = 1'b0;
  bit rready_random = 1'b0;
  bit axi_delays = 1'b1;
  int axi_timeout_steps = 400;
  longint last_b_edge = -1;
  longint last_r_edge = -1;
  longint last_b_cfg = -1;
  logic [1:0] irq_enable_shadow = 2'b00;

  // Wait for the falling edge before the next cfg edge. Inputs driven here
  // are sampled at that cfg edge, and the slave's outputs seen here are the
  // ones that edge samples.
  task automatic cfg_step();
    do begin
      @(negedge core_clk);
    end while (!cfg_next);
  endtask

  // Write channels
  initial begin : write_engine
    axi_request_t request;
    bit aw_done;
    bit w_done;
    int steps;
    logic [1:0] enable_next;

    forever begin
      while (write_requests.size() == 0) begin
        @(write_kick);
      end
      request = write_requests[0];
      enable_next = irq_enable_shadow;
      if (request.address[11:2] == REG_IRQ_ENABLE[11:2] && request.strobes[0]) begin
        enable_next = request.data[1:0];
        if (enable_next != 2'b00) begin
          irq_zero_from = NEVER;
        end
      end

      aw_done = 1'b0;
      w_done = 1'b0;
      steps = 0;
      write_completed = 1'b0;
      write_response = 2'b11;
      if (!request.at_step) begin
        cfg_step();
      end
      forever begin
        if (axi_abort) begin
          break;
        end
        s_axi_awvalid = !aw_done && steps >= request.address_delay;
        s_axi_awaddr = s_axi_awvalid ? request.address : 12'($urandom);
        s_axi_wvalid = !w_done && steps >= request.data_delay;
        s_axi_wdata = s_axi_wvalid ? request.data : $urandom;
        s_axi_wstrb = s_axi_wvalid ? request.strobes : 4'($urandom);
        s_axi_bready = bready_random ? ($urandom % 3 != 0) : 1'b1;
        if (s_axi_bvalid && s_axi_bready) begin
          if (!(aw_done && w_done)) begin
            fail("bvalid before both write address and data were taken");
          end
          write_response = s_axi_bresp;
          write_completed = 1'b1;
          last_b_edge = edge_no + 1;
          last_b_cfg = cfg_edge_no + 1;
          break;
        end
        if (s_axi_awvalid && s_axi_awready) begin
          aw_done = 1'b1;
        end
        if (s_axi_wvalid && s_axi_wready) begin
          w_done = 1'b1;
        end
        steps++;
        if (steps > axi_timeout_steps) begin
          fail($sformatf("write of %h: no response", request.address));
          break;
        end
        cfg_step();
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b1;

      if (!axi_abort) begin
        if (!write_completed) begin
          fail($sformatf("write of %h%s not completed", request.address, request.what));
        end else if (request.expected != ANY_RESPONSE && write_response !== request.expected) begin
          fail($sformatf("write of %h = %h%s: response %0d, expected %0d", request.address, request.data,
                         request.what, write_response, request.expected));
        end
      end
      if (request.address[11:2] == REG_IRQ_ENABLE[11:2] && request.strobes[0] && write_completed) begin
        irq_enable_shadow = enable_next;
        if (enable_next == 2'b00) begin
          irq_zero_from = last_b_cfg + 2;
        end
      end
      void'(write_requests.pop_front());
      writes_done++;
    end
  end

  // Read channels
  initial begin : read_engine
    axi_request_t request;
    bit ar_done;
    int steps;

    forever begin
      while (read_requests.size() == 0) begin
        @(read_kick);
      end
      request = read_requests[0];
      ar_done = 1'b0;
      steps = 0;
      read_completed = 1'b0;
      read_data = '0;
      read_response = 2'b11;
      if (!request.at_step) begin
        cfg_step();
      end
      forever begin
        if (axi_abort) begin
          break;
        end
        s_axi_arvalid = !ar_done && steps >= request.address_delay;
        s_axi_araddr = s_axi_arvalid ? request.address : 12'($urandom);
        s_axi_rready = rready_random ? ($urandom % 3 != 0) : 1'b1;
        if (s_axi_rvalid && s_axi_rready) begin
          if (!ar_done) begin
            fail("rvalid before the read address was taken");
          end
          read_data = s_axi_rdata;
          read_response = s_axi_rresp;
          read_completed = 1'b1;
          last_r_edge = edge_no + 1;
          break;
        end
        if (s_axi_arvalid && s_axi_arready) begin
          ar_done = 1'b1;
        end
        steps++;
        if (steps > axi_timeout_steps) begin
          fail($sformatf("read of %h: no response", request.address));
          break;
        end
        cfg_step();
      end
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b1;

      if (!axi_abort) begin
        if (!read_completed) begin
          fail($sformatf("read of %h%s not completed", request.address, request.what));
        end else if (request.expected != ANY_RESPONSE && read_response !== request.expected) begin
          fail($sformatf("read of %h%s: response %0d, expected %0d", request.address, request.what,
                         read_response, request.expected));
        end else if ((read_data & request.care) !== (request.data & request.care)) begin
          fail($sformatf("register %h%s: read %h, expected %h (bits %h)", request.address, request.what,
                         read_data, request.data, request.care));
        end
      end
      void'(read_requests.pop_front());
      reads_done++;
    end
  end

  function automatic axi_request_t axi_request(input logic [11:0] address, input logic [31:0] data,
                                               input logic [3:0] strobes, input logic [1:0] expected,
                                               input logic [31:0] care, input string what);
    axi_request_t request;

    request.address = address;
    request.data = data;
    request.strobes = strobes;
    request.expected = expected;
    request.care = care;
    request.what = what;
    request.address_delay = 0;
    request.data_delay = 0;
    request.at_step = 1'b0;
    if (axi_delays && $urandom % 4 == 0) begin
      request.address_delay = $urandom % 3;
      request.data_delay = $urandom % 3;
    end
    return request;
  endfunction

  function automatic axi_request_t exact_request(input logic [11:0] address, input logic [31:0] data,
                                                 input logic [1:0] expected, input logic [31:0] care,
                                                 input int address_delay, input bit at_step);
    axi_request_t request;

    request = axi_request(address, data, 4'hF, expected, care, "");
    request.address_delay = address_delay;
    request.data_delay = 0;
    request.at_step = at_step;
    return request;
  endfunction

  task automatic axi_write_request(input axi_request_t request);
    int ticket;

    write_requests.push_back(request);
    writes_queued++;
    ticket = writes_queued;
    ->write_kick;
    wait (writes_done >= ticket);
  endtask

  task automatic axi_read_request(input axi_request_t request, output logic [31:0] data);
    int ticket;

    read_requests.push_back(request);
    reads_queued++;
    ticket = reads_queued;
    ->read_kick;
    wait (reads_done >= ticket);
    data = read_data;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [1:0] expected = OKAY, input logic [3:0] strobes = 4'hF);
    axi_write_request(axi_request(address, data, strobes, expected, '0, ""));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input logic [1:0] expected = OKAY);
    axi_read_request(axi_request(address, '0, '0, expected, '0, ""), data);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value,
                            input logic [31:0] care = 32'hFFFF_FFFF, input string what = "");
    logic [31:0] data;

    axi_read_request(axi_request(address, value, '0, OKAY, care, what), data);
  endtask
