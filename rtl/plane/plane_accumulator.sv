// Per-bin running sums under a shared exponent, and the store of the merged spectrum q.
module plane_accumulator
  import merge_pkg::*;
#(
  parameter int QB = 4,                      // bin bit that splits q between sum and weight bank
  parameter int Q_PAD = 0                    // delay of q before its write
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        advance,
  input  logic                        scan_en,

  // READ POINT
  input  logic                        acc_from_banks,
  input  logic                        acc_from_tail_a,
  input  logic                        acc_from_tail_b,
  input  logic                        acc_read_pair,
  input  logic [7:0]                  acc_bin,
  input  logic                        acc_write,        // written back two cycles later
  input  logic                        acc_write_pair,
  input  logic                        acc_to_tail_a,    // kept in a tail register instead
  input  logic                        acc_to_tail_b,
  input  logic                        acc_divide,       // last frame: new sums go to the divider
  input  logic signed [CONTRIB_W-1:0] c_re,             // weighted bin of this slot
  input  logic signed [CONTRIB_W-1:0] c_im,
  input  logic [WEIGHT_W-1:0]         c_w,
  input  logic [EXP_W-1:0]            c_e,

  // DIVIDER
  output logic signed [SUM_W-1:0]     div_s_re,
  output logic signed [SUM_W-1:0]     div_s_im,
  output logic [TOTAL_W-1:0]          div_w,
  input  logic signed [Q_W-1:0]       q_re,
  input  logic signed [Q_W-1:0]       q_im,

  // Q WRITE AND READ POINTS
  input  logic                        q_write,
  input  logic                        q_write_pair,
  input  logic [7:0]                  q_write_bin,
  input  logic                        q_read,
  input  logic                        q_read_pair,
  input  logic [7:0]                  q_read_bin,
  output logic [31:0]                 q_read_word       // two cycles after its read, zero if none
);

  if (QB < 4 || QB > 7) begin : g_bank_bit_check
    $error("plane_accumulator: q bank bit %0d must be a group bit, 4 to 7", QB);
  end

  // CLOCK GATES
  logic contrib_clk;
  logic compare_clk;
  logic qread_clk;
  logic tail_a_clk;
  logic tail_b_clk;
  logic divide_clk;
  logic add_to_tail_a;
  logic add_to_tail_b;
  logic add_divide;

  // The contribution and compare groups work in forward passes only: each is clocked on an
  // advance whose slot at its own point belongs to a forward pass. Those slots are the ones
  // that write a sum, keep it in a tail register or send it to the divider. The decodes
  // change only on advance, so a stall never closes a window early.
  logic contrib_busy;
  logic compare_busy;

  assign contrib_busy = acc_write || acc_to_tail_a || acc_to_tail_b || acc_divide;

  clock_gate u_contrib_gate (
    .clk         (clk),
    .enable      (advance && contrib_busy),
    .test_enable (scan_en),
    .gclk        (contrib_clk)
  );

  clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (advance && compare_busy),
    .test_enable (scan_en),
    .gclk        (compare_clk)
  );

  clock_gate u_qread_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (qread_clk)
  );

  clock_gate u_tail_a_gate (
    .clk         (clk),
    .enable      (advance && add_to_tail_a),
    .test_enable (scan_en),
    .gclk        (tail_a_clk)
  );

  clock_gate u_tail_b_gate (
    .clk         (clk),
    .enable      (advance && add_to_tail_b),
    .test_enable (scan_en),
    .gclk        (tail_b_clk)
  );

  clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (advance && add_divide),
    .test_enable (scan_en),
    .gclk        (divide_clk)
  );

  // READ DATA FRESHNESS
  // Read data is on the macro outputs only in the cycle after the read. After a stall it is
  // taken from the wrapper's holding register instead.
  logic fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b0;
    end else begin
      fresh <= advance;
    end
  end

  // CONTRIBUTION REGISTERS
  // The later reject revision clears these at their inputs, which leaves the stored sums,
  // weight and exponent as they are.
  logic signed [CONTRIB_W-1:0] contrib_re;
  logic signed [CONTRIB_W-1:0] contrib_im;
  logic [WEIGHT_W-1:0]         contrib_w;
  logic [EXP_W-1:0]            contrib_e;

  always_ff @(posedge contrib_clk) begin
    contrib_re <= c_re;
    contrib_im <= c_im;
    contrib_w <= c_w;
    contrib_e <= c_e;
  end

  // COMPARE POINT CONTROL
  logic       compare_bank [2];          // word comes from this pair's banks
  logic       compare_from_tail_a;
  logic       compare_from_tail_b;
  logic       compare_write;
  logic       compare_write_pair;
  logic       compare_to_tail_a;
  logic       compare_to_tail_b;
  logic       compare_divide;
  logic [7:0] compare_bin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_bank[0] <= 1'b0;
      compare_bank[1] <= 1'b0;
      compare_from_tail_a <= 1'b0;
      compare_from_tail_b <= 1'b0;
      compare_write <= 1'b0;
      compare_to_tail_a <= 1'b0;
      compare_to_tail_b <= 1'b0;
      compare_divide <= 1'b0;
    end else if (advance) begin
      compare_bank[0] <= acc_from_banks && !acc_read_pair;
      compare_bank[1] <= acc_from_banks && acc_read_pair;
      compare_from_tail_a <= acc_from_tail_a;
      compare_from_tail_b <= acc_from_tail_b;
      compare_write <= acc_write;
      compare_to_tail_a <= acc_to_tail_a;
      compare_to_tail_b <= acc_to_tail_b;
      compare_divide <= acc_divide;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      compare_bin <= acc_bin;
      compare_write_pair <= acc_write_pair;
    end
  end

  assign compare_busy = compare_write || compare_to_tail_a || compare_to_tail_b || compare_divide;

  // ADD POINT CONTROL
  logic       add_write;
  logic       add_write_pair;
  logic [7:0] add_bin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_write <= 1'b0;
      add_to_tail_a <= 1'b0;
      add_to_tail_b <= 1'b0;
      add_divide <= 1'b0;
    end else if (advance) begin
      add_write <= compare_write;
      add_to_tail_a <= compare_to_tail_a;
      add_to_tail_b <= compare_to_tail_b;
      add_divide <= compare_divide;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      add_bin <= compare_bin;
      add_write_pair <= compare_write_pair;
    end
  end

  // Q READ CONTROL
  logic qread_sum [2];
  logic qread_weight [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qread_sum[0] <= 1'b0;
      qread_sum[1] <= 1'b0;
      qread_weight[0] <= 1'b0;
      qread_weight[1] <= 1'b0;
    end else if (advance) begin
      qread_sum[0] <= q_read && !q_read_pair && !q_read_bin[QB];
      qread_sum[1] <= q_read && q_read_pair && !q_read_bin[QB];
      qread_weight[0] <= q_read && !q_read_pair && q_read_bin[QB];
      qread_weight[1] <= q_read && q_read_pair && q_read_bin[QB];
    end
  end

  // Q WRITE DATA
  logic [31:0] q_word;

  if (Q_PAD > 0) begin : g_q_pad
    logic pad_clk;
    logic [31:0] pad_line [Q_PAD];

    clock_gate u_pad_gate (
      .clk         (clk),
      .enable      (advance),
      .test_enable (scan_en),
      .gclk        (pad_clk)
    );

    always_ff @(posedge pad_clk) begin
      pad_line[0] <= {q_im, q_re};
      for (int i = 1; i < Q_PAD; i++) begin
        pad_line[i] <= pad_line[i - 1];
      end
    end

    assign q_word = pad_line[Q_PAD - 1];
  end else begin : g_q_direct
    assign q_word = {q_im, q_re};
  end

  // BANKS
  // Pair i is sum bank i and weight bank i. The sequencer never sends a read and a write to
  // one bank in a cycle; the wrappers check that.
  logic        sum_rd_req [2];
  logic        sum_wr_req [2];
  logic        sum_q_write [2];
  logic [7:0]  sum_rd_addr [2];
  logic [7:0]  sum_wr_addr [2];
  logic [63:0] sum_wr_data [2];
  logic [63:0] sum_rd_data [2];
  logic [63:0] sum_rd_hold [2];
  logic        weight_rd_req [2];
  logic        weight_wr_req [2];
  logic        weight_q_write [2];
  logic [7:0]  weight_rd_addr [2];
  logic [7:0]  weight_wr_addr [2];
  logic [31:0] weight_wr_data [2];
  logic [31:0] weight_rd_data [2];
  logic [31:0] weight_rd_hold [2];
  logic [63:0] new_sum_word;
  logic [31:0] new_weight;

  for (genvar i = 0; i < 2; i++) begin : g_pair
    logic acc_read_here;
    logic acc_write_here;
    logic q_read_here;
    logic q_write_here;

    assign acc_read_here = acc_from_banks && (acc_read_pair == 1'(i));
    assign acc_write_here = add_write && (add_write_pair == 1'(i));
    assign q_read_here = q_read && (q_read_pair == 1'(i));
    assign q_write_here = q_write && (q_write_pair == 1'(i));

    assign sum_rd_req[i] = advance && (acc_read_here || (q_read_here && !q_read_bin[QB]));
    assign sum_q_write[i] = q_write_here && !q_write_bin[QB];
    assign sum_wr_req[i] = advance && (acc_write_here || sum_q_write[i]);
    assign sum_rd_addr[i] = q_read_here ? q_read_bin : acc_bin;
    assign sum_wr_addr[i] = sum_q_write[i] ? q_write_bin : add_bin;
    assign sum_wr_data[i] = sum_q_write[i] ? {32'd0, q_word} : new_sum_word;

    assign weight_rd_req[i] = advance && (acc_read_here || (q_read_here && q_read_bin[QB]));
    assign weight_q_write[i] = q_write_here && q_write_bin[QB];
    assign weight_wr_req[i] = advance && (acc_write_here || weight_q_write[i]);
    assign weight_rd_addr[i] = q_read_here ? q_read_bin : acc_bin;
    assign weight_wr_addr[i] = weight_q_write[i] ? q_write_bin : add_bin;
    assign weight_wr_data[i] = weight_q_write[i] ? q_word : new_weight;
  end

  sram_256x64 u_sbank0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .rd_req      (sum_rd_req[0]),
    .rd_addr     (sum_rd_addr[0]),
    .wr_req      (sum_wr_req[0]),
    .wr_addr     (sum_wr_addr[0]),
    .wr_data     (sum_wr_data[0]),
    .rd_data     (sum_rd_data[0]),
    .rd_hold     (sum_rd_hold[0])
  );

  sram_256x64 u_sbank1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .rd_req      (sum_rd_req[1]),
    .rd_addr     (sum_rd_addr[1]),
    .wr_req      (sum_wr_req[1]),
    .wr_addr     (sum_wr_addr[1]),
    .wr_data     (sum_wr_data[1]),
    .rd_data     (sum_rd_data[1]),
    .rd_hold     (sum_rd_hold[1])
  );

  sram_256x32 u_wbank0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .rd_req      (weight_rd_req[0]),
    .rd_addr     (weight_rd_addr[0]),
    .wr_req      (weight_wr_req[0]),
    .wr_addr     (weight_wr_addr[0]),
    .wr_data     (weight_wr_data[0]),
    .rd_data     (weight_rd_data[0]),
    .rd_hold     (weight_rd_hold[0])
  );

  sram_256x32 u_wbank1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .rd_req      (weight_rd_req[1]),
    .rd_addr     (weight_rd_addr[1]),
    .wr_req      (weight_wr_req[1]),
    .wr_addr     (weight_wr_addr[1]),
    .wr_data     (weight_wr_data[1]),
    .rd_data     (weight_rd_data[1]),
    .rd_hold     (weight_rd_hold[1])
  );

  // TAIL REGISTERS
  // The last two write-backs of a middle frame fall in the next pass's first two reads of the
  // same banks. They are held here, and the next pass reads bins 247 and 255 from here.
  logic [61:0] tail_a_sum;
  logic [31:0] tail_a_weight;
  logic [61:0] tail_b_sum;
  logic [31:0] tail_b_weight;

  always_ff @(posedge tail_a_clk) begin
    tail_a_sum <= new_sum_word[61:0];
    tail_a_weight <= new_weight;
  end

  always_ff @(posedge tail_b_clk) begin
    tail_b_sum <= new_sum_word[61:0];
    tail_b_weight <= new_weight;
  end

  // STORED WORD
  // One-hot choice of the word read at the previous point. No choice gives zero, which is
  // what the first frame adds to.
  logic        use_data [2];
  logic        use_hold [2];
  logic [61:0] stored_sum;
  logic [31:0] stored_weight;

  assign use_data[0] = compare_bank[0] && fresh;
  assign use_data[1] = compare_bank[1] && fresh;
  assign use_hold[0] = compare_bank[0] && !fresh;
  assign use_hold[1] = compare_bank[1] && !fresh;

  assign stored_sum = ({62{use_data[0]}} & sum_rd_data[0][61:0])
                    | ({62{use_data[1]}} & sum_rd_data[1][61:0])
                    | ({62{use_hold[0]}} & sum_rd_hold[0][61:0])
                    | ({62{use_hold[1]}} & sum_rd_hold[1][61:0])
                    | ({62{compare_from_tail_a}} & tail_a_sum)
                    | ({62{compare_from_tail_b}} & tail_b_sum);

  assign stored_weight = ({32{use_data[0]}} & weight_rd_data[0])
                       | ({32{use_data[1]}} & weight_rd_data[1])
                       | ({32{use_hold[0]}} & weight_rd_hold[0])
                       | ({32{use_hold[1]}} & weight_rd_hold[1])
                       | ({32{compare_from_tail_a}} & tail_a_weight)
                       | ({32{compare_from_tail_b}} & tail_b_weight);

  // EXPONENT COMPARE
  // The operand with the smaller exponent is the one shifted, so the operands are swapped
  // here and the add point only shifts its first operand. The coarse part of that shift, in
  // steps of 8, is also taken here, because the add point is the tighter of the two cycles.
  logic signed [SUM_W-1:0] stored_re;
  logic signed [SUM_W-1:0] stored_im;
  logic [EXP_W-1:0]        stored_e;
  logic signed [SUM_W-1:0] contrib_re_wide;
  logic signed [SUM_W-1:0] contrib_im_wide;
  logic [TOTAL_W-1:0]      contrib_w_wide;
  logic                    contrib_larger;
  logic [EXP_W-1:0]        exp_rise;
  logic [EXP_W-1:0]        exp_fall;
  logic [EXP_W-1:0]        exp_gap;
  logic [4:0]              gap_clamped;
  logic [4:0]              coarse_shift;
  logic signed [SUM_W-1:0] smaller_re;
  logic signed [SUM_W-1:0] smaller_im;
  logic [TOTAL_W-1:0]      smaller_w;

  assign stored_re = stored_sum[26:0];
  assign stored_im = stored_sum[53:27];
  assign stored_e = stored_sum[61:54];
  assign contrib_re_wide = {{(SUM_W - CONTRIB_W){contrib_re[CONTRIB_W-1]}}, contrib_re};
  assign contrib_im_wide = {{(SUM_W - CONTRIB_W){contrib_im[CONTRIB_W-1]}}, contrib_im};
  assign contrib_w_wide = {{(TOTAL_W - WEIGHT_W){1'b0}}, contrib_w};
  assign contrib_larger = (contrib_e > stored_e);
  assign exp_rise = contrib_e - stored_e;
  assign exp_fall = stored_e - contrib_e;
  assign exp_gap = contrib_larger ? exp_rise : exp_fall;
  assign gap_clamped = (exp_gap > 8'd31) ? 5'd31 : exp_gap[4:0];
  assign coarse_shift = {gap_clamped[4:3], 3'b000};
  assign smaller_re = contrib_larger ? stored_re : contrib_re_wide;
  assign smaller_im = contrib_larger ? stored_im : contrib_im_wide;
  assign smaller_w = contrib_larger ? stored_weight : contrib_w_wide;

  // ALIGN REGISTERS
  logic signed [SUM_W-1:0] shift_re;
  logic signed [SUM_W-1:0] shift_im;
  logic [TOTAL_W-1:0]      shift_w;
  logic signed [SUM_W-1:0] keep_re;
  logic signed [SUM_W-1:0] keep_im;
  logic [TOTAL_W-1:0]      keep_w;
  logic [2:0]              align;
  logic [EXP_W-1:0]        new_e;

  always_ff @(posedge compare_clk) begin
    shift_re <= smaller_re >>> coarse_shift;
    shift_im <= smaller_im >>> coarse_shift;
    shift_w <= smaller_w >> coarse_shift;
    keep_re <= contrib_larger ? contrib_re_wide : stored_re;
    keep_im <= contrib_larger ? contrib_im_wide : stored_im;
    keep_w <= contrib_larger ? contrib_w_wide : stored_weight;
    align <= gap_clamped[2:0];
    new_e <= contrib_larger ? contrib_e : stored_e;
  end

  // ALIGNED ADD
  // The result goes straight into the write data pins; no overflow is possible for 8 frames.
  logic signed [SUM_W-1:0] new_re;
  logic signed [SUM_W-1:0] new_im;

  assign new_re = (shift_re >>> align) + keep_re;
  assign new_im = (shift_im >>> align) + keep_im;
  assign new_weight = (shift_w >> align) + keep_w;
  assign new_sum_word = {2'b00, new_e, new_im, new_re};

  // DIVIDER INPUT
  always_ff @(posedge divide_clk) begin
    div_s_re <= new_re;
    div_s_im <= new_im;
    div_w <= new_weight;
  end

  // Q READ REGISTER
  always_ff @(posedge qread_clk) begin
    q_read_word <= ({32{qread_sum[0] && fresh}} & sum_rd_data[0][31:0])
                 | ({32{qread_sum[1] && fresh}} & sum_rd_data[1][31:0])
                 | ({32{qread_sum[0] && !fresh}} & sum_rd_hold[0][31:0])
                 | ({32{qread_sum[1] && !fresh}} & sum_rd_hold[1][31:0])
                 | ({32{qread_weight[0] && fresh}} & weight_rd_data[0])
                 | ({32{qread_weight[1] && fresh}} & weight_rd_data[1])
                 | ({32{qread_weight[0] && !fresh}} & weight_rd_hold[0])
                 | ({32{qread_weight[1] && !fresh}} & weight_rd_hold[1]);
  end

  // CLOCK WINDOW CHECKS
  // Every advance of a forward pass's slot at a group's point clocks the group; a slot that
  // reads the banks or a tail register is one of them.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ##1 (((advance && (contrib_busy || acc_from_banks || acc_from_tail_a || acc_from_tail_b)) == 1'b0) || (advance && contrib_busy)))
    else $error("plane_accumulator: a forward slot at the read point did not clock the contribution registers");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ##1 (((advance && (compare_busy || compare_bank[0] || compare_bank[1] || compare_from_tail_a || compare_from_tail_b)) == 1'b0) || (advance && compare_busy)))
    else $error("plane_accumulator: a forward slot at the compare point did not clock the compare registers");

endmodule
