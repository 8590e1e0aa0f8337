// ============================================================================
// burgee_pf_sampler.v : sampled candidate records and usefulness counters
// ============================================================================

module burgee_pf_sampler (
  input  wire         clk,
  input  wire         reset,
  input  wire         sweep_active,
  input  wire [7:0]   sweep_address,

  // observation register
  input  wire         observation_valid,
  input  wire [1:0]   observation_kind,
  input  wire [41:0]  observation_line,

  // settings
  input  wire         enable,
  input  wire [5:0]   sample_select,
  input  wire [3:0]   usefulness,
  input  wire         usefulness_write,

  // records from the output slots
  input  wire [1:0]   record_valid,
  input  wire [83:0]  record_line,
  input  wire [11:0]  record_class,

  output wire [255:0] useful_counters,

  // events
  output wire [1:0]   count_sampler_records,
  output wire [1:0]   count_sampler_drops,
  output wire         count_feedback_useful,
  output wire         count_feedback_useless
);

  // ==========================================================================
  // Requests
  // ==========================================================================

  wire        feedback        = observation_valid && enable && observation_kind != 2'd0 &&
                                observation_line[11:6] == sample_select;
  wire [1:0]  feedback_bank   = observation_line[13:12];
  wire [5:0]  feedback_row    = observation_line[19:14];

  wire [1:0]  record_bank0 = record_line[13:12];
  wire [1:0]  record_bank1 = record_line[55:54];
  wire [5:0]  record_row0  = record_line[19:14];
  wire [5:0]  record_row1  = record_line[61:56];
  wire [27:0] record_word0 = {1'b1, record_line[40:20], record_class[5:0]};
  wire [27:0] record_word1 = {1'b1, record_line[82:62], record_class[11:6]};

  // Feedback first, then slot 0, then slot 1
  wire record_taken0 = record_valid[0] && !(feedback && feedback_bank == record_bank0);
  wire record_taken1 = record_valid[1] && !(feedback && feedback_bank == record_bank1) &&
                       !(record_valid[0] && record_bank0 == record_bank1);

  assign count_sampler_records = {1'b0, record_taken0} + {1'b0, record_taken1};
  assign count_sampler_drops   = {1'b0, record_valid[0] && !record_taken0} +
                                 {1'b0, record_valid[1] && !record_taken1};

  // ==========================================================================
  // Banks
  // ==========================================================================

  // Every access writes. Feedback writes a zero word, so the one access both
  // reads and clears the record, and the sweep clears every row.
  wire [111:0] bank_read_data;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : gen_bank
      wire use_feedback = feedback && feedback_bank == k;
      wire use_record0  = record_taken0 && record_bank0 == k;
      wire use_record1  = record_taken1 && record_bank1 == k;

      reg [5:0]  row;
      reg [27:0] word;

      always @(*) begin
        if (sweep_active) begin
          row  = sweep_address[5:0];
          word = 28'd0;
        end else if (use_feedback) begin
          row  = feedback_row;
          word = 28'd0;
        end else if (use_record0) begin
          row  = record_row0;
          word = record_word0;
        end else begin
          row  = record_row1;
          word = record_word1;
        end
      end

      burgee_pf_sram_64x28 u_sram (
        .clk        (clk),
        .enable     (sweep_active || use_feedback || use_record0 || use_record1),
        .write      (1'b1),
        .address    (row),
        .write_data (word),
        .read_data  (bank_read_data[28*k+27:28*k])
      );
    end
  endgenerate

  // ==========================================================================
  // Compare
  // ==========================================================================

  reg        compare_valid;
  reg        compare_useful;
  reg [1:0]  compare_bank;
  reg [20:0] compare_tag;

  always @(posedge clk) begin
    if (reset)
      compare_valid <= 1'b0;
    else
      compare_valid <= feedback;
  end

  always @(posedge clk) begin
    compare_useful <= observation_kind == 2'd1;
    compare_bank   <= feedback_bank;
    compare_tag    <= observation_line[40:20];
  end

  wire [27:0] old_record   = bank_read_data[28*compare_bank +: 28];
  wire        record_match = compare_valid && old_record[27] && old_record[26:6] == compare_tag;
  wire [5:0]  match_class  = old_record[5:0];

  assign count_feedback_useful  = record_match && compare_useful;
  assign count_feedback_useless = record_match && !compare_useful;

  // ==========================================================================
  // Usefulness counters
  // ==========================================================================

  // Each counter makes its own next value, so that the record read from the
  // bank only selects the counter and no multiplexer follows the compare.
  genvar c;
  generate
    for (c = 0; c < 64; c = c + 1) begin : gen_counter
      reg  [3:0] value;
      wire [3:0] raised  = value == 4'd15 ? value : value + 4'd1;
      wire [3:0] lowered = value == 4'd0 ? value : value - 4'd1;

      // A threshold write sets every counter and wins over feedback at the
      // same edge.
      always @(posedge clk) begin
        if (reset)
          value <= 4'd8;
        else if (usefulness_write)
          value <= usefulness;
        else if (record_match && match_class == c)
          value <= compare_useful ? raised : lowered;
      end

      assign useful_counters[4*c+3:4*c] = value;
    end
  endgenerate

endmodule
