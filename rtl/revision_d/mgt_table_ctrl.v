// The table controller owns the master copy of the tables and runs one
// operation at a time on it: a driver command from the holding register, a
// scrub repair, a background walk step or the synchronizing pass. Every write
// goes to the master and, through the table-write bus, to the same word of all
// four copies. Scrub reads go down a three-stage read pipe (macro, capture,
// check) that must drain before any other operation starts, so a repair can
// never write a copy after a newer driver write to it.
module mgt_table_ctrl (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         cfg_rst_n,
  input  wire         scan_en,

  // Command from the registers
  input  wire         cmd_toggle,
  input  wire [3:0]   cmd_opcode,
  input  wire [8:0]   cmd_address,
  input  wire [191:0] cmd_data,
  input  wire         inject_armed,
  input  wire [2:0]   inject_target,
  input  wire [3:0]   inject_bits,

  // Command status
  output reg          busy,
  output reg  [1:0]   last_result,
  output reg          done_toggle,
  output reg  [194:0] read_result,

  // Scrubber requests
  input  wire         scrub_valid,
  input  wire [1:0]   scrub_kind,
  input  wire [10:0]  scrub_word,
  output wire         scrub_grant,

  // Parity check results of repairs and walk steps
  output reg          check_valid,
  output reg  [1:0]   check_kind,
  output reg          check_good,
  output reg  [10:0]  check_word,

  // Driver writes, for the scrubber's list of bad master words
  output reg          written_valid,
  output reg          written_all,
  output reg          written_dense,
  output reg  [10:0]  written_word,

  // Table-write buses, copy p at [64p+63:64p] and dpar[p]
  output wire         tw_valid,
  output wire [3:0]   tw_sel,
  output wire [6:0]   tw_row,
  output wire [255:0] tw_data,
  output wire [3:0]   tw_dpar
);

  localparam [3:0] OP_PTR_WRITE   = 4'd1;
  localparam [3:0] OP_REC_WRITE   = 4'd2;
  localparam [3:0] OP_DENSE_WRITE = 4'd3;
  localparam [3:0] OP_READ_PTR    = 4'd4;
  localparam [3:0] OP_READ_REC    = 4'd5;
  localparam [3:0] OP_READ_DENSE  = 4'd6;
  localparam [3:0] OP_CLEAR_ALL   = 4'd7;

  localparam [1:0] KIND_SYNC   = 2'd0;
  localparam [1:0] KIND_REPAIR = 2'd1;
  localparam [1:0] KIND_WALK   = 2'd2;
  localparam [1:0] KIND_READ   = 2'd3;

  localparam [1:0] RESULT_NONE      = 2'd0;
  localparam [1:0] RESULT_DONE      = 2'd1;
  localparam [1:0] RESULT_ABANDONED = 2'd2;

  localparam [1:0] SOURCE_PTR   = 2'd0;
  localparam [1:0] SOURCE_REC0  = 2'd1;
  localparam [1:0] SOURCE_REC1  = 2'd2;
  localparam [1:0] SOURCE_DENSE = 2'd3;

  localparam [1:0] STATE_IDLE  = 2'd0;
  localparam [1:0] STATE_DENSE = 2'd1;
  localparam [1:0] STATE_CLEAR = 2'd2;

  // Command capture

  // The registers toggle cmd_toggle on the cfg edge that accepts a command,
  // and we copy the command at the next core edge, before the next cfg edge.
  // The capture runs during a core reset too, so the registers' busy check
  // and the capture can never disagree; such a command is then abandoned.
  reg  cmd_seen;
  wire cmd_capture;

  assign cmd_capture = (cmd_toggle != cmd_seen) && cfg_rst_n;

  always @(posedge core_clk) begin
    cmd_seen <= cmd_toggle;
  end

  wire hold_clk;

  mgt_clock_gate u_hold_gate (
    .clk     (core_clk),
    .en      (cmd_capture),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  reg [3:0]   hold_opcode;
  reg [8:0]   hold_address;
  reg [191:0] hold_data;
  reg         hold_armed;
  reg [2:0]   hold_target;
  reg [3:0]   hold_bits;

  always @(posedge hold_clk) begin
    hold_opcode  <= cmd_opcode;
    hold_address <= cmd_address;
    hold_data    <= cmd_data;
    hold_armed   <= inject_armed;
    hold_target  <= inject_target;
    hold_bits    <= inject_bits;
  end

  // Write words with parity
  wire [63:0] ptr_word;
  wire [63:0] rec_word;
  wire [63:0] dense_word [0:2];
  wire [2:0]  dense_parity;

  assign ptr_word = {^hold_data[62:48], hold_data[62:48],
                     ^hold_data[46:32], hold_data[46:32],
                     ^hold_data[30:16], hold_data[30:16],
                     ^hold_data[14:0],  hold_data[14:0]};

  assign rec_word = {^hold_data[62:32], hold_data[62:32],
                     ^hold_data[30:0],  hold_data[30:0]};

  genvar k;
  generate
    for (k = 0; k < 3; k = k + 1) begin : g_dense_word
      assign dense_word[k]   = hold_data[64*k +: 64];
      assign dense_parity[k] = ^hold_data[64*k +: 64];
    end
  endgenerate

  // Parity injection

  // A flip is kept as four bits for the parity positions 15, 31, 47 and 63
  // of a word, plus one for the dense parity bit.
  wire       inject_master;
  wire [3:0] inject_copies;
  wire [3:0] ptr_flip;
  wire [3:0] rec_flip;
  wire [2:0] dense_flip;

  assign inject_master = hold_armed && (hold_target == 3'd4);
  assign inject_copies = (hold_armed && !hold_target[2]) ? (4'b0001 << hold_target[1:0]) : 4'b0000;
  assign ptr_flip      = hold_bits;
  assign rec_flip      = {hold_bits[1], 1'b0, hold_bits[0], 1'b0};
  assign dense_flip    = hold_bits[2:0];

  wire [3:0] ptr_master_flip;
  wire [3:0] rec_master_flip;
  wire [2:0] dense_master_flip;

  assign ptr_master_flip   = inject_master ? ptr_flip : 4'd0;
  assign rec_master_flip   = inject_master ? rec_flip : 4'd0;
  assign dense_master_flip = inject_master ? dense_flip : 3'd0;

  // Command status
  reg  started;
  reg  finish;
  wire abandon;
  wire driver_grant;

  assign abandon = !core_rst_n && (busy || cmd_capture);

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy    <= 1'b0;
      started <= 1'b0;
    end else if (cmd_capture) begin
      busy    <= 1'b1;
      started <= 1'b0;
    end else if (finish) begin
      busy    <= 1'b0;
      started <= 1'b0;
    end else if (driver_grant) begin
      started <= 1'b1;
    end
  end

  // A cfg reset that finds a command outstanding keeps the result that the
  // command ends with, by a finish or an abandonment, for the driver to read
  // after the reset. Only a cfg reset that finds none clears it. The flag
  // has no reset, because it must hold through a core reset inside a cfg
  // reset, and its release clears it.
  reg result_kept;

  always @(posedge core_clk) begin
    if (cfg_rst_n) begin
      result_kept <= 1'b0;
    end else if (busy) begin
      result_kept <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (abandon) begin
      last_result <= RESULT_ABANDONED;
    end else if (finish) begin
      last_result <= RESULT_DONE;
    end else if (!cfg_rst_n && !busy && !result_kept) begin
      last_result <= RESULT_NONE;
    end
  end

  always @(posedge core_clk) begin
    if (!cfg_rst_n) begin
      done_toggle <= 1'b0;
    end else if (abandon || finish) begin
      done_toggle <= !done_toggle;
    end
  end

  // Read pipe valid bits
  reg       read1_valid;
  reg [1:0] read1_kind;
  reg       read2_valid;
  reg [1:0] read2_kind;
  reg       read3_valid;
  reg [1:0] read3_kind;

  wire pipe_busy;
  wire pipe_other;

  assign pipe_busy  = read1_valid || read2_valid || read3_valid;
  assign pipe_other = (read1_valid && (read1_kind != KIND_SYNC)) ||
                      (read2_valid && (read2_kind != KIND_SYNC)) ||
                      (read3_valid && (read3_kind != KIND_SYNC));

  // Arbitration

  // Sync words stream back to back, since they only copy. Anything else
  // waits for the read pipe to drain. A waiting driver command takes the
  // slot after a repair.
  reg  [1:0] state;
  reg        after_repair;
  wire       idle;
  wire       driver_waiting;
  wire       scrub_first;

  assign idle           = (state == STATE_IDLE) && core_rst_n;
  assign driver_waiting = busy && !started;

  assign scrub_first = scrub_valid &&
                       ((scrub_kind == KIND_SYNC) ||
                        ((scrub_kind == KIND_REPAIR) && !(driver_waiting && after_repair)) ||
                        ((scrub_kind == KIND_WALK) && !driver_waiting));

  assign scrub_grant  = idle && scrub_first && ((scrub_kind == KIND_SYNC) ? !pipe_other : !pipe_busy);
  assign driver_grant = idle && driver_waiting && !scrub_first && !pipe_busy;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      after_repair <= 1'b0;
    end else if (scrub_grant) begin
      after_repair <= (scrub_kind == KIND_REPAIR);
    end else if (driver_grant) begin
      after_repair <= 1'b0;
    end
  end

  // Scrub word decode
  wire [3:0] scrub_sel;
  wire [6:0] scrub_row;
  wire [1:0] scrub_index;
  wire       scrub_is_ptr;
  wire       scrub_is_rec;

  assign scrub_sel    = scrub_word[10:7];
  assign scrub_row    = scrub_word[6:0];
  assign scrub_index  = scrub_sel[1:0] - 2'd2;
  assign scrub_is_ptr = (scrub_sel < 4'd2);
  assign scrub_is_rec = !scrub_is_ptr && (scrub_sel < 4'd6);

  // Operation sequencing
  reg  [1:0]  dense_step;
  reg  [8:0]  clear_step;
  reg  [10:0] clear_word;
  wire [10:0] clear_word_next;
  wire        clear_last;
  wire        clear_master;

  mgt_word_step u_clear_step (
    .word (clear_word),
    .next (clear_word_next),
    .last (clear_last)
  );

  assign clear_master = !clear_step[8];

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (driver_grant && (hold_opcode == OP_DENSE_WRITE)) begin
            state <= STATE_DENSE;
          end else if (driver_grant && (hold_opcode == OP_CLEAR_ALL)) begin
            state <= STATE_CLEAR;
          end
        end
        STATE_DENSE: begin
          if (dense_step == 2'd2) begin
            state <= STATE_IDLE;
          end
        end
        STATE_CLEAR: begin
          if (clear_last) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  wire step_clk;

  mgt_clock_gate u_step_gate (
    .clk     (core_clk),
    .en      (driver_grant || (state != STATE_IDLE)),
    .test_en (scan_en),
    .gclk    (step_clk)
  );

  always @(posedge step_clk) begin
    if (state == STATE_IDLE) begin
      dense_step <= 2'd1;
      clear_step <= 9'd0;
      clear_word <= 11'd0;
    end else begin
      dense_step <= dense_step + 2'd1;
      clear_step <= clear_master ? clear_step + 9'd1 : clear_step;
      clear_word <= clear_word_next;
    end
  end

  // Macro access
  reg         issue_ptr;
  reg         issue_rec0;
  reg         issue_rec1;
  reg         issue_dense;
  reg         issue_write;
  reg [7:0]   issue_address;
  reg [63:0]  issue_wdata;
  reg [5:0]   issue_dense_address;
  reg [194:0] issue_dense_wdata;
  reg         read_issue;
  reg [1:0]   read_kind;
  reg [1:0]   read_source;
  reg [1:0]   read_index;
  reg [10:0]  read_word;

  always @* begin
    issue_ptr           = 1'b0;
    issue_rec0          = 1'b0;
    issue_rec1          = 1'b0;
    issue_dense         = 1'b0;
    issue_write         = 1'b0;
    issue_address       = hold_address[7:0];
    issue_wdata         = 64'd0;
    issue_dense_address = hold_address[5:0];
    issue_dense_wdata   = 195'd0;
    read_issue          = 1'b0;
    read_kind           = KIND_READ;
    read_source         = SOURCE_PTR;
    read_index          = 2'd0;
    read_word           = scrub_word;

    if (scrub_grant) begin
      read_issue = 1'b1;
      read_kind  = scrub_kind;
      read_index = scrub_index;
      if (scrub_is_ptr) begin
        issue_ptr     = 1'b1;
        issue_address = {scrub_sel[0], scrub_row};
        read_source   = SOURCE_PTR;
      end else if (scrub_is_rec) begin
        issue_rec0    = !scrub_row[6];
        issue_rec1    = scrub_row[6];
        issue_address = {scrub_row[5:0], scrub_index};
        read_source   = scrub_row[6] ? SOURCE_REC1 : SOURCE_REC0;
      end else begin
        issue_dense         = 1'b1;
        issue_dense_address = scrub_row[5:0];
        read_source         = SOURCE_DENSE;
      end
    end else if (driver_grant) begin
      case (hold_opcode)
        OP_PTR_WRITE: begin
          issue_ptr   = 1'b1;
          issue_write = 1'b1;
          issue_wdata = ptr_word ^ {ptr_master_flip[3], 15'd0, ptr_master_flip[2], 15'd0,
                                    ptr_master_flip[1], 15'd0, ptr_master_flip[0], 15'd0};
        end
        OP_REC_WRITE: begin
          issue_rec0  = !hold_address[8];
          issue_rec1  = hold_address[8];
          issue_write = 1'b1;
          issue_wdata = rec_word ^ {rec_master_flip[3], 15'd0, rec_master_flip[2], 15'd0,
                                    rec_master_flip[1], 15'd0, rec_master_flip[0], 15'd0};
        end
        OP_DENSE_WRITE: begin
          issue_dense       = 1'b1;
          issue_write       = 1'b1;
          issue_dense_wdata = {dense_parity ^ dense_master_flip, hold_data};
        end
        OP_READ_PTR: begin
          issue_ptr   = 1'b1;
          read_issue  = 1'b1;
          read_source = SOURCE_PTR;
        end
        OP_READ_REC: begin
          issue_rec0  = !hold_address[8];
          issue_rec1  = hold_address[8];
          read_issue  = 1'b1;
          read_source = hold_address[8] ? SOURCE_REC1 : SOURCE_REC0;
        end
        OP_READ_DENSE: begin
          issue_dense = 1'b1;
          read_issue  = 1'b1;
          read_source = SOURCE_DENSE;
        end
        default: begin
        end
      endcase
    end else if (state == STATE_CLEAR) begin
      issue_ptr           = clear_master;
      issue_rec0          = clear_master;
      issue_rec1          = clear_master;
      issue_dense         = clear_master && (clear_step[7:6] == 2'd0);
      issue_write         = 1'b1;
      issue_address       = clear_step[7:0];
      issue_dense_address = clear_step[5:0];
    end
  end

  // Master macro inputs, straight from flops
  reg         master_ptr_en;
  reg         master_rec0_en;
  reg         master_rec1_en;
  reg         master_dense_en;
  reg         master_write;
  reg [7:0]   master_address;
  reg [63:0]  master_wdata;
  reg         master_dense_write;
  reg [5:0]   master_dense_address;
  reg [194:0] master_dense_wdata;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      master_ptr_en   <= 1'b0;
      master_rec0_en  <= 1'b0;
      master_rec1_en  <= 1'b0;
      master_dense_en <= 1'b0;
    end else begin
      master_ptr_en   <= issue_ptr;
      master_rec0_en  <= issue_rec0;
      master_rec1_en  <= issue_rec1;
      master_dense_en <= issue_dense;
    end
  end

  wire master_clk;
  wire master_dense_clk;

  mgt_clock_gate u_master_gate (
    .clk     (core_clk),
    .en      (issue_ptr || issue_rec0 || issue_rec1),
    .test_en (scan_en),
    .gclk    (master_clk)
  );

  mgt_clock_gate u_master_dense_gate (
    .clk     (core_clk),
    .en      (issue_dense),
    .test_en (scan_en),
    .gclk    (master_dense_clk)
  );

  always @(posedge master_clk) begin
    master_write   <= issue_write;
    master_address <= issue_address;
    master_wdata   <= issue_wdata;
  end

  always @(posedge master_dense_clk) begin
    master_dense_write   <= issue_write;
    master_dense_address <= issue_dense_address;
    master_dense_wdata   <= issue_dense_wdata;
  end

  // Master tables
  wire [63:0]  ptr_rdata;
  wire [63:0]  rec0_rdata;
  wire [63:0]  rec1_rdata;
  wire [255:0] dense_rdata;

  mgt_sram_sp_256x64 u_master_ptr (
    .clk   (core_clk),
    .en    (master_ptr_en),
    .we    (master_write),
    .addr  (master_address),
    .wdata (master_wdata),
    .rdata (ptr_rdata)
  );

  mgt_sram_sp_256x64 u_master_rec0 (
    .clk   (core_clk),
    .en    (master_rec0_en),
    .we    (master_write),
    .addr  (master_address),
    .wdata (master_wdata),
    .rdata (rec0_rdata)
  );

  mgt_sram_sp_256x64 u_master_rec1 (
    .clk   (core_clk),
    .en    (master_rec1_en),
    .we    (master_write),
    .addr  (master_address),
    .wdata (master_wdata),
    .rdata (rec1_rdata)
  );

  mgt_sram_sp_64x256 u_master_dense (
    .clk   (core_clk),
    .en    (master_dense_en),
    .we    (master_dense_write),
    .addr  (master_dense_address),
    .wdata ({61'd0, master_dense_wdata}),
    .rdata (dense_rdata)
  );

  // Read pipe, stage 1 beside the macro inputs
  reg [1:0]  read1_source;
  reg [1:0]  read1_index;
  reg [10:0] read1_word;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
      read3_valid <= 1'b0;
    end else begin
      read1_valid <= read_issue;
      read2_valid <= read1_valid;
      read3_valid <= read2_valid && (read2_kind != KIND_READ);
    end
  end

  wire read1_clk;

  mgt_clock_gate u_read1_gate (
    .clk     (core_clk),
    .en      (read_issue),
    .test_en (scan_en),
    .gclk    (read1_clk)
  );

  always @(posedge read1_clk) begin
    read1_kind   <= read_kind;
    read1_source <= read_source;
    read1_index  <= read_index;
    read1_word   <= read_word;
  end

  // Stage 2, macro access
  reg [1:0]  read2_source;
  reg [1:0]  read2_index;
  reg [10:0] read2_word;

  wire read2_clk;

  mgt_clock_gate u_read2_gate (
    .clk     (core_clk),
    .en      (read1_valid),
    .test_en (scan_en),
    .gclk    (read2_clk)
  );

  always @(posedge read2_clk) begin
    read2_kind   <= read1_kind;
    read2_source <= read1_source;
    read2_index  <= read1_index;
    read2_word   <= read1_word;
  end

  // Stage 3, read data capture
  reg [63:0] macro_word;
  reg        macro_dpar;

  always @* begin
    case (read2_source)
      SOURCE_PTR: begin
        macro_word = ptr_rdata;
        macro_dpar = 1'b0;
      end
      SOURCE_REC0: begin
        macro_word = rec0_rdata;
        macro_dpar = 1'b0;
      end
      SOURCE_REC1: begin
        macro_word = rec1_rdata;
        macro_dpar = 1'b0;
      end
      default: begin
        case (read2_index)
          2'd0: begin
            macro_word = dense_rdata[63:0];
            macro_dpar = dense_rdata[192];
          end
          2'd1: begin
            macro_word = dense_rdata[127:64];
            macro_dpar = dense_rdata[193];
          end
          default: begin
            macro_word = dense_rdata[191:128];
            macro_dpar = dense_rdata[194];
          end
        endcase
      end
    endcase
  end

  reg [63:0] read3_data;
  reg        read3_dpar;
  reg [10:0] read3_word;

  wire read3_clk;

  mgt_clock_gate u_read3_gate (
    .clk     (core_clk),
    .en      (read2_valid),
    .test_en (scan_en),
    .gclk    (read3_clk)
  );

  always @(posedge read3_clk) begin
    read3_kind <= read2_kind;
    read3_word <= read2_word;
    read3_data <= macro_word;
    read3_dpar <= macro_dpar;
  end

  // Driver read result
  wire result_load;
  wire result_clk;

  assign result_load = read2_valid && (read2_kind == KIND_READ);

  mgt_clock_gate u_result_gate (
    .clk     (core_clk),
    .en      (result_load),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  always @(posedge result_clk) begin
    if (read2_source == SOURCE_DENSE) begin
      read_result <= dense_rdata[194:0];
    end else begin
      read_result <= {131'd0, macro_word};
    end
  end

  // Parity check of a master word
  wire [3:0] read3_sel;
  wire [3:0] entry_error;
  wire [1:0] half_error;
  wire       dense_error;
  wire       read3_good;

  assign read3_sel   = read3_word[10:7];
  assign entry_error = {^read3_data[63:48], ^read3_data[47:32], ^read3_data[31:16], ^read3_data[15:0]};
  assign half_error  = {^read3_data[63:32], ^read3_data[31:0]};
  assign dense_error = ^{read3_data, read3_dpar};

  assign read3_good = (read3_sel < 4'd2) ? (entry_error == 4'd0) :
                      (read3_sel < 4'd6) ? (half_error == 2'd0) :
                      !dense_error;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= read3_valid && (read3_kind != KIND_SYNC);
    end
  end

  wire check_clk;

  mgt_clock_gate u_check_gate (
    .clk     (core_clk),
    .en      (read3_valid),
    .test_en (scan_en),
    .gclk    (check_clk)
  );

  always @(posedge check_clk) begin
    check_kind <= read3_kind;
    check_good <= read3_good;
    check_word <= read3_word;
  end

  // Completion
  always @* begin
    finish = 1'b0;
    if (driver_grant) begin
      case (hold_opcode)
        OP_PTR_WRITE, OP_REC_WRITE: begin
          finish = 1'b1;
        end
        OP_DENSE_WRITE, OP_READ_PTR, OP_READ_REC, OP_READ_DENSE, OP_CLEAR_ALL: begin
          finish = 1'b0;
        end
        default: begin
          finish = 1'b1;
        end
      endcase
    end else if (state == STATE_DENSE) begin
      finish = (dense_step == 2'd2);
    end else if (state == STATE_CLEAR) begin
      finish = clear_last;
    end else if (result_load) begin
      finish = 1'b1;
    end
  end

  // Table-write stage
  reg        tw_load;
  reg        tw_next_valid;
  reg [3:0]  tw_next_sel;
  reg [6:0]  tw_next_row;
  reg [63:0] tw_next_data;
  reg        tw_next_dpar;
  reg [3:0]  tw_next_copies;
  reg [3:0]  tw_next_flip;
  reg        tw_next_dflip;

  always @* begin
    tw_load        = 1'b0;
    tw_next_valid  = 1'b0;
    tw_next_sel    = read3_sel;
    tw_next_row    = read3_word[6:0];
    tw_next_data   = read3_data;
    tw_next_dpar   = read3_dpar;
    tw_next_copies = 4'd0;
    tw_next_flip   = 4'd0;
    tw_next_dflip  = 1'b0;

    if (read3_valid) begin
      tw_load       = 1'b1;
      tw_next_valid = (read3_kind == KIND_SYNC) || read3_good;
    end else if (driver_grant && (hold_opcode == OP_PTR_WRITE)) begin
      tw_load        = 1'b1;
      tw_next_valid  = 1'b1;
      tw_next_sel    = {3'd0, hold_address[7]};
      tw_next_row    = hold_address[6:0];
      tw_next_data   = ptr_word;
      tw_next_dpar   = 1'b0;
      tw_next_copies = inject_copies;
      tw_next_flip   = ptr_flip;
    end else if (driver_grant && (hold_opcode == OP_REC_WRITE)) begin
      tw_load        = 1'b1;
      tw_next_valid  = 1'b1;
      tw_next_sel    = 4'd2 + {2'd0, hold_address[1:0]};
      tw_next_row    = hold_address[8:2];
      tw_next_data   = rec_word;
      tw_next_dpar   = 1'b0;
      tw_next_copies = inject_copies;
      tw_next_flip   = rec_flip;
    end else if (driver_grant && (hold_opcode == OP_DENSE_WRITE)) begin
      tw_load        = 1'b1;
      tw_next_valid  = 1'b1;
      tw_next_sel    = 4'd6;
      tw_next_row    = {1'b0, hold_address[5:0]};
      tw_next_data   = dense_word[0];
      tw_next_dpar   = dense_parity[0];
      tw_next_copies = inject_copies;
      tw_next_dflip  = dense_flip[0];
    end else if (state == STATE_DENSE) begin
      tw_load        = 1'b1;
      tw_next_valid  = 1'b1;
      tw_next_sel    = 4'd6 + {2'd0, dense_step};
      tw_next_row    = {1'b0, hold_address[5:0]};
      tw_next_data   = dense_step[1] ? dense_word[2] : dense_word[1];
      tw_next_dpar   = dense_step[1] ? dense_parity[2] : dense_parity[1];
      tw_next_copies = inject_copies;
      tw_next_dflip  = dense_step[1] ? dense_flip[2] : dense_flip[1];
    end else if (state == STATE_CLEAR) begin
      tw_load       = 1'b1;
      tw_next_valid = 1'b1;
      tw_next_sel   = clear_word[10:7];
      tw_next_row   = clear_word[6:0];
      tw_next_data  = 64'd0;
      tw_next_dpar  = 1'b0;
    end
  end

  reg        tw_valid_q;
  reg [3:0]  tw_sel_q;
  reg [6:0]  tw_row_q;
  reg [63:0] tw_data_q;
  reg        tw_dpar_q;
  reg [3:0]  tw_copies_q;
  reg [3:0]  tw_flip_q;
  reg        tw_dflip_q;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      tw_valid_q <= 1'b0;
    end else begin
      tw_valid_q <= tw_load && tw_next_valid;
    end
  end

  wire tw_clk;

  mgt_clock_gate u_tw_gate (
    .clk     (core_clk),
    .en      (tw_load),
    .test_en (scan_en),
    .gclk    (tw_clk)
  );

  always @(posedge tw_clk) begin
    tw_sel_q    <= tw_next_sel;
    tw_row_q    <= tw_next_row;
    tw_data_q   <= tw_next_data;
    tw_dpar_q   <= tw_next_dpar;
    tw_copies_q <= tw_next_copies;
    tw_flip_q   <= tw_next_flip;
    tw_dflip_q  <= tw_next_dflip;
  end

  // Four table-write buses, equal but for an injected parity flip
  wire [63:0] tw_flip_mask;

  assign tw_flip_mask = {tw_flip_q[3], 15'd0, tw_flip_q[2], 15'd0, tw_flip_q[1], 15'd0, tw_flip_q[0], 15'd0};

  assign tw_valid = tw_valid_q;
  assign tw_sel   = tw_sel_q;
  assign tw_row   = tw_row_q;

  genvar copy;
  generate
    for (copy = 0; copy < 4; copy = copy + 1) begin : g_tw_copy
      assign tw_data[64*copy +: 64] = tw_copies_q[copy] ? (tw_data_q ^ tw_flip_mask) : tw_data_q;
      assign tw_dpar[copy]          = tw_dpar_q ^ (tw_copies_q[copy] && tw_dflip_q);
    end
  endgenerate

  // Driver write notices
  wire written_load;
  wire written_clk;

  assign written_load = driver_grant &&
                        ((hold_opcode == OP_PTR_WRITE) || (hold_opcode == OP_REC_WRITE) ||
                         (hold_opcode == OP_DENSE_WRITE) || (hold_opcode == OP_CLEAR_ALL));

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= written_load;
    end
  end

  mgt_clock_gate u_written_gate (
    .clk     (core_clk),
    .en      (written_load),
    .test_en (scan_en),
    .gclk    (written_clk)
  );

  always @(posedge written_clk) begin
    written_all   <= (hold_opcode == OP_CLEAR_ALL);
    written_dense <= (hold_opcode == OP_DENSE_WRITE);
    case (hold_opcode)
      OP_PTR_WRITE: begin
        written_word <= {3'd0, hold_address[7], hold_address[6:0]};
      end
      OP_REC_WRITE: begin
        written_word <= {4'd2 + {2'd0, hold_address[1:0]}, hold_address[8:2]};
      end
      default: begin
        written_word <= {4'd6, 1'b0, hold_address[5:0]};
      end
    endcase
  end

endmodule
