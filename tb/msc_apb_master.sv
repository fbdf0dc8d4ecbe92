// APB master

module msc_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  // An access waits this many pclk cycles for pready before it is reported stuck.
  localparam int READY_TIMEOUT = 200;

  typedef enum {IDLE, SETUP, ACCESS} phase_t;

  phase_t phase;
  bit start;
  bit done;
  bit aborted;
  bit request_write;
  bit [11:0] request_address;
  bit [31:0] request_data;
  bit [31:0] result;
  int waited;
  int transfers;

  function automatic void report(string text);
    msc_tb_pkg::fail($sformatf("apb: %s", text));
  endfunction

  // Transfers run from this clocked process, so every port changes on a pclk edge like a
  // register; aborted is set when presetn cuts a transfer short.
  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      psel <= 1'b0;
      penable <= 1'b0;
      if (phase != IDLE || start) begin
        aborted = 1'b1;
        done = 1'b1;
        start = 1'b0;
      end
      phase = IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            start = 1'b0;
            psel <= 1'b1;
            penable <= 1'b0;
            pwrite <= request_write;
            paddr <= request_address;
            pwdata <= request_write ? request_data : 32'($urandom);
            phase = SETUP;
          end
        end
        SETUP: begin
          penable <= 1'b1;
          waited = 0;
          phase = ACCESS;
        end
        default: begin
          if (pready === 1'b1) begin
            if (pslverr !== 1'b0) begin
              report($sformatf("pslverr at offset %h", paddr));
            end
            result = prdata;
            psel <= 1'b0;
            penable <= 1'b0;
            phase = IDLE;
            transfers++;
            done = 1'b1;
          end else begin
            waited++;
            if (waited > READY_TIMEOUT) begin
              report($sformatf("no pready at offset %h", paddr));
              psel <= 1'b0;
              penable <= 1'b0;
              phase = IDLE;
              aborted = 1'b1;
              done = 1'b1;
            end
          end
        end
      endcase
    end
  end

  // one transfer, as seen by a test
  task automatic transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                          output bit [31:0] read_data, output bit was_aborted);
    wait (phase == IDLE && !start);
    request_write = write;
    request_address = address;
    request_data = data;
    aborted = 1'b0;
    done = 1'b0;
    start = 1'b1;
    wait (done);
    read_data = result;
    was_aborted = aborted;
  endtask

  task automatic write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] unused;
    bit was_aborted;
    transfer(1'b1, address, data, unused, was_aborted);
  endtask

  task automatic read(input bit [11:0] address, output bit [31:0] data);
    bit was_aborted;
    transfer(1'b0, address, '0, data, was_aborted);
  endtask

  initial begin
    phase = IDLE;
    start = 1'b0;
    done = 1'b0;
    aborted = 1'b0;
    transfers = 0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    result = '0;
  end

endmodule
