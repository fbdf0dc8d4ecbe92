// MBIST March C- sequencer

module msc_mbist_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic       busy,
  output logic       done,
  output logic       mbist_enable,
  output logic       mbist_clear,
  output logic       mbist_write,
  output logic       mbist_read,
  output logic [7:0] mbist_addr,
  output logic       mbist_value,
  output logic       mbist_background
);

  // Keep the enable up this long after the last read, so that its compare
  // reaches the sticky bits and the result is back in the top before done.
  localparam logic [3:0] DRAIN_CYCLES = 4'd8;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_MARCH,
    STATE_DRAIN
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic       second_operation;
  logic [7:0] step;
  logic       checkerboard;
  logic [3:0] drain_count;

  logic       descending;
  logic       two_operations;
  logic       first_read;
  logic       first_value;
  logic       operation_read;
  logic       operation_value;
  logic       last_operation;
  logic       last_address;

  // decode the March C- elements
  always_comb begin
    descending = 1'b0;
    two_operations = 1'b1;
    first_read = 1'b1;
    first_value = 1'b0;
    unique case (element)
      3'd0: begin
        two_operations = 1'b0;
        first_read = 1'b0;
      end
      3'd1: begin
        first_value = 1'b0;
      end
      3'd2: begin
        first_value = 1'b1;
      end
      3'd3: begin
        descending = 1'b1;
        first_value = 1'b0;
      end
      3'd4: begin
        descending = 1'b1;
        first_value = 1'b1;
      end
      default: begin
        two_operations = 1'b0;
      end
    endcase
  end

  // pick the operation at the current address
  assign operation_read = first_read & ~second_operation;
  assign operation_value = first_value ^ second_operation;
  assign last_operation = ~two_operations | second_operation;
  assign last_address = &step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      element <= 3'd0;
      second_operation <= 1'b0;
      step <= 8'h00;
      checkerboard <= 1'b0;
      drain_count <= 4'd0;
      busy <= 1'b0;
      done <= 1'b0;
      mbist_enable <= 1'b0;
      // Hold the clear from reset until the first run, so that the collars'
      // sticky bits, which have no reset, read 0 however late the slices leave reset.
      mbist_clear <= 1'b1;
      mbist_write <= 1'b0;
      mbist_read <= 1'b0;
      mbist_addr <= 8'h00;
      mbist_value <= 1'b0;
      mbist_background <= 1'b0;
    end else begin
      unique case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_MARCH;
            element <= 3'd0;
            second_operation <= 1'b0;
            step <= 8'h00;
            checkerboard <= 1'b0;
            busy <= 1'b1;
            done <= 1'b0;
            mbist_enable <= 1'b1;
            mbist_clear <= 1'b1;
          end
        end

        STATE_MARCH: begin
          // issue one operation, descending elements count down by inverting the step
          mbist_clear <= 1'b0;
          mbist_write <= ~operation_read;
          mbist_read <= operation_read;
          mbist_addr <= descending ? ~step : step;
          mbist_value <= operation_value;
          mbist_background <= checkerboard;

          // step to the next operation, address, element or background
          if (!last_operation) begin
            second_operation <= 1'b1;
          end else begin
            second_operation <= 1'b0;
            step <= step + 8'd1;
            if (last_address) begin
              if (element != LAST_ELEMENT) begin
                element <= element + 3'd1;
              end else if (!checkerboard) begin
                checkerboard <= 1'b1;
                element <= 3'd0;
              end else begin
                state <= STATE_DRAIN;
                drain_count <= 4'd0;
              end
            end
          end
        end

        STATE_DRAIN: begin
          mbist_write <= 1'b0;
          mbist_read <= 1'b0;
          drain_count <= drain_count + 4'd1;
          if (drain_count == DRAIN_CYCLES) begin
            state <= STATE_IDLE;
            busy <= 1'b0;
            done <= 1'b1;
            mbist_enable <= 1'b0;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

endmodule
