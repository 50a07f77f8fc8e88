// Output sequencer: map beats, readback, list beats and summary
//
// Map beats go straight into the egress buffer until one finds it full, and
// from that beat on the map is read back from the macros in address order,
// in cycles without a map write, only below the write count and with buffer
// space held for every read in flight. The eight list beats (none after a
// close marker) and the summary follow, and the summary's take clears the
// tile state.
module dwe_peak_sequencer (
  input  logic       clk,
  input  logic       rst,

  input  logic       map_beat,
  input  logic       close_beat,
  input  logic [7:0] beat,

  input  logic [3:0] count,
  input  logic       summary_taken,

  output logic       read,
  output logic [7:0] read_addr,
  output logic       capture,
  output logic       push_map,
  output logic       push_readback,
  output logic       push_list,
  output logic [2:0] list_index,
  output logic       push_summary,
  output logic       clear
);

  typedef enum logic [1:0] {
    MAP     = 2'd0,
    LIST    = 2'd1,
    SUMMARY = 2'd2,
    WAIT    = 2'd3
  } phase_t;

  phase_t     phase;
  logic [8:0] write_count;
  logic [8:0] readback_addr;
  logic       readback;
  logic       ended;
  logic       closed;
  logic [2:0] read_stage;
  logic [1:0] beat_stage;
  logic       drained;

  logic       full;
  logic [3:0] reserved;
  logic       read_room;
  logic       map_done;

  // Buffer space
  assign full      = count[3];
  assign reserved  = count + {3'd0, read_stage[0]} + {3'd0, read_stage[1]} + {3'd0, read_stage[2]};
  assign read_room = reserved < 4'd8;

  // Map beats and readback
  assign push_map      = map_beat & !readback & !full;
  assign read          = readback & !map_beat & (readback_addr < write_count) & read_room;
  assign read_addr     = readback_addr[7:0];
  assign capture       = read_stage[1];
  assign push_readback = read_stage[2];

  assign map_done = ended & (!readback | (readback_addr == write_count && read_stage == 3'd0));

  // Reads in flight: port register, macro, read data register
  always_ff @(posedge clk) begin
    if (rst) begin
      read_stage <= 3'd0;
    end else begin
      read_stage <= {read_stage[1:0], read};
    end
  end

  // Tile state
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_count   <= 9'd0;
      readback      <= 1'b0;
      readback_addr <= 9'd0;
      ended         <= 1'b0;
      closed        <= 1'b0;
    end else begin
      if (map_beat) begin
        write_count <= write_count + 9'd1;
      end
      if (map_beat && !readback && full) begin
        readback      <= 1'b1;
        readback_addr <= {1'b0, beat};
      end else if (read) begin
        readback_addr <= readback_addr + 9'd1;
      end
      if ((map_beat && beat == 8'd255) || close_beat) begin
        ended <= 1'b1;
      end
      if (close_beat) begin
        closed <= 1'b1;
      end
    end
  end

  // List and summary
  // The last beat's candidates reach the list and its metrics the noise sum
  // two cycles after the map write, so both wait for beat_stage to drain.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_stage <= 2'd0;
    end else begin
      beat_stage <= {beat_stage[0], map_beat};
    end
  end

  assign drained      = beat_stage == 2'd0;
  assign push_list    = phase == LIST && !full && drained;
  assign push_summary = phase == SUMMARY && !full && drained;
  assign clear        = summary_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase      <= MAP;
      list_index <= 3'd0;
    end else begin
      case (phase)
        MAP: begin
          if (map_done) begin
            phase <= closed ? SUMMARY : LIST;
          end
        end
        LIST: begin
          if (push_list) begin
            list_index <= list_index + 3'd1;
            if (list_index == 3'd7) begin
              phase <= SUMMARY;
            end
          end
        end
        SUMMARY: begin
          if (push_summary) begin
            phase <= WAIT;
          end
        end
        default: begin
          if (summary_taken) begin
            phase <= MAP;
          end
        end
      endcase
    end
  end

  // Checks wait for the reset
  logic checks_on;

  dwe_check_arm u_check_arm (
    .clk  (clk),
    .rst  (rst),
    .armed(checks_on)
  );

  // Checks
  always_ff @(posedge clk) begin
    if (!rst && checks_on) begin
      if (map_beat) begin
        assert (phase == MAP && !ended && beat == write_count[7:0]);
      end
      if (close_beat) begin
        assert (phase == MAP && !ended);
      end
      if (read) begin
        assert (readback_addr < write_count);
      end
      if (summary_taken) begin
        assert (phase == WAIT);
      end
    end
  end

endmodule
