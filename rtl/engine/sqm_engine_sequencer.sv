// Engine epoch sequencer

module sqm_engine_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        epoch_mark,
  input  logic [3:0]  lti_epoch,
  input  logic        engine_en,
  input  logic        loop_en,
  input  logic [3:0]  fifo_free,
  input  logic        datapath_ready,
  input  logic        satellite_done,
  input  logic        loop_done,
  output logic        run,
  output logic        abort,
  output logic        clear_error,
  output logic        start_loop,
  output logic [3:0]  satellite,
  output logic [15:0] epoch_number,
  output logic        band_update,
  output logic        abandon_write,
  output logic        abandon_band,
  output logic        rec_valid,
  output logic [1:0]  record_word,
  output logic [7:0]  overrun_count,
  output logic        busy,
  output logic [15:0] epoch_count
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    START,
    PROCESS,
    COMMIT,
    ABANDON,
    LOOP
  } phase_t;

  phase_t     phase;
  logic       pending;
  logic [3:0] arrived;
  logic [1:0] word;
  logic       take;
  logic       abandon;
  logic       skip;

  // Take a marked epoch once the previous one has ended
  assign take = (phase == IDLE) && pending;

  // Abandon on a new mark, except while committing, looping or abandoning
  always_comb begin
    case (phase)
      WAIT, START, PROCESS: abandon = pending;
      default: abandon = 1'b0;
    endcase
  end

  // Skip a finished epoch while the engine is off
  assign skip = (phase == WAIT) && !pending && (arrived == 4'hf) && !engine_en;

  assign abort = abandon;
  assign run = (phase == START) && !pending && datapath_ready;
  assign clear_error = (phase == WAIT) && !pending && (arrived == 4'hf) && engine_en;
  assign start_loop = (phase == COMMIT) && (word == 2'd3) && (satellite == 4'd15) && loop_en;
  assign band_update = ((phase == COMMIT) && (word == 2'd3)) || ((phase == ABANDON) && word[0]);
  assign abandon_write = (phase == ABANDON);
  assign abandon_band = word[0];
  assign rec_valid = (phase == COMMIT);
  assign record_word = word;
  assign busy = (phase != IDLE);

  // Count marks and collect the partitions' end-of-dump pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_count <= '0;
      pending <= 1'b0;
      arrived <= '0;
    end else begin
      if (epoch_mark) begin
        epoch_count <= epoch_count + 16'd1;
        arrived <= lti_epoch;
      end else begin
        arrived <= arrived | lti_epoch;
      end
      pending <= epoch_mark || (pending && !take);
    end
  end

  // Step through the epoch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      satellite <= '0;
      epoch_number <= '0;
      overrun_count <= '0;
      word <= '0;
    end else begin
      if (abandon) begin
        if ((overrun_count != 8'hff) && ((phase != WAIT) || engine_en)) begin
          overrun_count <= overrun_count + 8'd1;
        end
        word <= '0;
        phase <= ABANDON;
      end else if (skip) begin
        word <= '0;
        phase <= ABANDON;
      end else begin
        case (phase)
          IDLE: begin
            if (pending) begin
              epoch_number <= epoch_count;
              satellite <= '0;
              phase <= WAIT;
            end
          end
          WAIT: begin
            if (arrived == 4'hf) begin
              phase <= START;
            end
          end
          START: begin
            if (datapath_ready) begin
              phase <= PROCESS;
            end
          end
          PROCESS: begin
            if (satellite_done && (fifo_free >= 4'd4)) begin
              word <= '0;
              phase <= COMMIT;
            end
          end
          COMMIT: begin
            word <= word + 2'd1;
            if (word == 2'd3) begin
              if ((satellite == 4'd15) && loop_en) begin
                phase <= LOOP;
              end else if (satellite == 4'd15) begin
                phase <= IDLE;
              end else begin
                satellite <= satellite + 4'd1;
                phase <= START;
              end
            end
          end
          ABANDON: begin
            word <= word + 2'd1;
            if (word[0]) begin
              if (satellite == 4'd15) begin
                phase <= IDLE;
              end else begin
                satellite <= satellite + 4'd1;
              end
            end
          end
          LOOP: begin
            if (loop_done) begin
              phase <= IDLE;
            end
          end
          default: begin
            phase <= IDLE;
          end
        endcase
      end
    end
  end

endmodule
