// Clip request queue

module vpc_clip_queue #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [LANES-1:0]       lane_clip,
  input  logic [LANES-1:0][36:0] lane_record,
  output logic                   word_free,
  output logic [2:0][6:0]        lookup_slots,
  input  logic [2:0][4:0]        lookup_outcode,
  output logic                   done_valid,
  output logic                   clip_valid,
  input  logic                   clip_ready,
  output logic [31:0]            clip_data
);

  // Lay out a queue word
  localparam int TAG_AT      = 0;
  localparam int DISTANCE_AT = 16;
  localparam int FIRST_AT    = 18;
  localparam int SECOND_AT   = 39;
  localparam int WORD_BITS   = 60;

  logic                 arrival;
  logic [WORD_BITS-1:0] arrival_word;

  logic                 bypass;
  logic                 to_memory;
  logic [6:0]           memory_count;
  logic [5:0]           memory_write_addr;
  logic [5:0]           memory_read_addr;
  logic                 memory_read;
  logic                 memory_out_valid;
  logic [63:0]          memory_out;
  logic                 memory_to_word;

  logic                 word_valid;
  logic                 word_load;
  logic [WORD_BITS-1:0] word_source;
  logic                 word_clk;
  logic [15:0]          word_tag;
  logic [1:0]           word_distance;
  logic [20:0]          word_slots;
  logic [20:0]          word_second;
  logic                 beat_phase;
  logic                 push;
  logic                 request_done;
  logic                 word_done;
  logic                 next_request;
  logic                 word_open;
  logic [31:0]          push_beat;

  logic                 next_valid;
  logic [31:0]          next_beat;
  logic                 load_port;

  // Gather the clip-bound primitives of one issue cycle into one word, the older first
  always_comb begin
    logic        found;
    logic [36:0] record;
    found        = 1'b0;
    arrival_word = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      record = lane_record[lane];
      if (lane_clip[lane]) begin
        if (!found) begin
          arrival_word[TAG_AT +: 16]   = record[15:0];
          arrival_word[FIRST_AT +: 21] = record[36:16];
        end else begin
          arrival_word[SECOND_AT +: 21]  = record[36:16];
          arrival_word[DISTANCE_AT +: 2] = record[1:0] - arrival_word[TAG_AT +: 2];
        end
        found = 1'b1;
      end
    end
    arrival = found;
  end

  // Send the word straight to the serializer when nothing is queued ahead of it
  assign word_open      = !word_valid | word_done;
  assign bypass         = arrival & word_open & (memory_count == 7'd0) & !memory_out_valid;
  assign to_memory      = arrival & !bypass;
  assign memory_to_word = memory_out_valid & word_open;
  assign memory_read    = (memory_count != 7'd0) & (!memory_out_valid | memory_to_word);

  // Queue words in the SRAM. Issue holds a word for every arrival, so a write never finds it full.
  always_ff @(posedge clk) begin
    if (rst) begin
      memory_count      <= 7'd0;
      memory_write_addr <= 6'd0;
      memory_read_addr  <= 6'd0;
      memory_out_valid  <= 1'b0;
    end else begin
      memory_count      <= memory_count + {6'd0, to_memory} - {6'd0, memory_read};
      memory_write_addr <= memory_write_addr + {5'd0, to_memory};
      memory_read_addr  <= memory_read_addr + {5'd0, memory_read};
      memory_out_valid  <= memory_read | (memory_out_valid & !memory_to_word);
    end
  end

  vpc_rf_64x64 u_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (to_memory),
    .wr_addr (memory_write_addr),
    .wr_data ({4'd0, arrival_word}),
    .rd_en   (memory_read),
    .rd_addr (memory_read_addr),
    .rd_data (memory_out)
  );

  // Step through the requests of the word being serialized
  assign push         = word_valid & !next_valid;
  assign request_done = push & beat_phase;
  assign word_done    = request_done & (word_distance == 2'd0);
  assign next_request = request_done & (word_distance != 2'd0);
  assign word_load    = memory_to_word | bypass;
  assign word_free    = word_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      beat_phase <= 1'b0;
    end else if (word_load) begin
      word_valid <= 1'b1;
      beat_phase <= 1'b0;
    end else if (word_done) begin
      word_valid <= 1'b0;
      beat_phase <= 1'b0;
    end else if (next_request) begin
      beat_phase <= 1'b0;
    end else if (push) begin
      beat_phase <= 1'b1;
    end
  end

  // Load a new word, or move the second request into the place of the first
  assign word_source = memory_to_word ? memory_out[WORD_BITS-1:0] : arrival_word;

  vpc_clock_gate u_word_gate (
    .clk     (clk),
    .en      (word_load | next_request),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (word_load) begin
      word_tag      <= word_source[TAG_AT +: 16];
      word_distance <= word_source[DISTANCE_AT +: 2];
      word_slots    <= word_source[FIRST_AT +: 21];
      word_second   <= word_source[SECOND_AT +: 21];
    end else begin
      word_tag      <= word_tag + {14'd0, word_distance};
      word_distance <= 2'd0;
      word_slots    <= word_second;
    end
  end

  // Look up the outcodes of the current request. The first beat carries none, so the registered
  // lookup is ready by the time the second beat is built.
  assign lookup_slots = word_slots;

  // Build the beats of the record {outcodes, slots, tag}
  assign push_beat = beat_phase ? {1'b0, 10'd0, lookup_outcode[2], lookup_outcode[1], lookup_outcode[0], word_slots[20:15]}
                                : {1'b1, word_slots[14:0], word_tag};

  // Keep a second beat behind the port register so the port can send a beat every cycle
  always_ff @(posedge clk) begin
    if (!next_valid) begin
      next_beat <= push_beat;
    end
  end

  // Use clip_ready unregistered, because a registered copy would arrive a cycle after the beat has gone
  assign load_port = !clip_valid | clip_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      clip_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (load_port) begin
        clip_valid <= next_valid | push;
      end
      next_valid <= (next_valid | push) & !load_port;
    end
  end

  always_ff @(posedge clk) begin
    if (load_port) begin
      if (next_valid) begin
        clip_data <= next_beat;
      end else begin
        clip_data <= push_beat;
      end
    end
  end

  // Report each request once its second beat has transferred
  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= clip_valid & clip_ready & !clip_data[31];
    end
  end

endmodule
