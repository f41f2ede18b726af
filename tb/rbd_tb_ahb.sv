// AHB-Lite master and wait-state slave
module rbd_tb_ahb (
  input  logic        clk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam int LIST = 64;

  // transfer list
  logic        list_rbd   [LIST];
  logic        list_write [LIST];
  logic [11:0] list_addr  [LIST];
  logic [2:0]  list_size  [LIST];
  logic [31:0] list_data  [LIST];
  int          list_idle  [LIST];
  logic [31:0] list_read  [LIST];
  int          list_waits [LIST];
  longint      list_edge  [LIST];
  int          list_count;

  int          errors;
  int          other_waits = 2;
  bit          trace;
  int          transfers;
  int          commits;
  longint      edges;

  // other slave on the bus, adding wait states
  logic other_busy;
  int   other_left;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    other_busy = 1'b0;
    other_left = 0;
    list_count = 0;
    errors = 0;
    transfers = 0;
    commits = 0;
    edges = 0;
    trace = $test$plusargs("ahb_trace");
  end

  // count rising edges, so that a step can be placed at an exact edge
  always @(posedge clk)
    edges <= edges + 1;

  // other slave's state, changed just after each rising edge
  logic accept_other;
  always @(negedge clk)
    accept_other = hready && htrans[1] && !hsel;

  always @(posedge clk) begin
    #0.05;
    if (other_busy) begin
      if (other_left == 0)
        other_busy = 1'b0;
      else
        other_left = other_left - 1;
    end
    if (accept_other) begin
      other_busy = 1'b1;
      other_left = other_waits;
    end
  end

  assign hready = other_busy ? (other_left == 0) : hreadyout;

  // queue one transfer
  task automatic add(input logic to_rbd, input logic write, input logic [11:0] addr, input logic [31:0] data,
                     input logic [2:0] size = 3'd2, input int idle = 0);
    list_rbd[list_count] = to_rbd;
    list_write[list_count] = write;
    list_addr[list_count] = addr;
    list_data[list_count] = data;
    list_size[list_count] = size;
    list_idle[list_count] = idle;
    list_read[list_count] = 'x;
    list_waits[list_count] = 0;
    list_edge[list_count] = 0;
    list_count++;
  endtask

  // Run the queued transfers, pipelined. Inputs change 0.1 ns after the rising edge and outputs are sampled on
  // the falling edge, so that no gated clock inside the design races the bench.
  task automatic run();
    int address_index;
    int data_index;
    int next;
    int idle;
    int waits;
    logic ready;
    logic [31:0] data;
    address_index = -1;
    data_index = -1;
    next = 0;
    idle = list_count > 0 ? list_idle[0] : 0;
    waits = 0;
    @(posedge clk);
    #0.1;
    while (next < list_count || address_index >= 0 || data_index >= 0) begin

      // start the next address phase
      if (address_index < 0 && next < list_count) begin
        if (idle > 0) begin
          idle--;
        end else begin
          address_index = next;
          next++;
          idle = next < list_count ? list_idle[next] : 0;
        end
      end
      if (address_index >= 0) begin
        hsel = list_rbd[address_index];
        haddr = list_addr[address_index];
        htrans = 2'b10;
        hwrite = list_write[address_index];
        hsize = list_size[address_index];
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
      end
      if (data_index >= 0 && list_write[data_index])
        hwdata = list_data[data_index];

      // sample the cycle, then advance on the bus's ready
      @(negedge clk);
      ready = hready;
      data = hrdata;
      if (trace)
        $display("ahb: htrans %0d hsel %0d haddr %03h hwrite %0d hwdata %08h hready %0d hrdata %08h", htrans, hsel, haddr,
                 hwrite, hwdata, ready, data);
      if (ready && data_index >= 0 && list_rbd[data_index] && hresp) begin
        $display("ERROR: AHB error response at address 0x%03h", list_addr[data_index]);
        errors++;
      end
      @(posedge clk);
      #0.1;

      // A read samples its register, and a write takes effect, at the edge that ends the first data-phase cycle.
      if (data_index >= 0 && waits == 0)
        list_edge[data_index] = edges;
      if (ready) begin
        if (data_index >= 0) begin
          if (!list_write[data_index])
            list_read[data_index] = data;
          else if (list_rbd[data_index] && list_addr[data_index][11:2] == 10'h001 && list_data[data_index][0])
            commits++;
          list_waits[data_index] = waits;
          transfers++;
        end
        data_index = address_index;
        address_index = -1;
        waits = 0;
      end else begin
        waits++;

        // stop at once on a stuck bus, since every later step needs it
        if (waits > 16) begin
          $display("ERROR: AHB transfer at 0x%03h waited %0d cycles", haddr, waits);
          $display("BENCH FAIL AHB bus stuck");
          $finish;
        end
      end
    end
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    list_count = 0;
  endtask

  // check the wait states of the last run
  task automatic check_waits(input int count);
    for (int i = 0; i < count; i++) begin
      if (list_rbd[i] && list_write[i] && list_waits[i] != 0) begin
        $display("ERROR: write of 0x%03h took %0d wait states", list_addr[i], list_waits[i]);
        errors++;
      end
      if (list_rbd[i] && !list_write[i] && list_waits[i] != 1) begin
        $display("ERROR: read of 0x%03h took %0d wait states", list_addr[i], list_waits[i]);
        errors++;
      end
    end
  endtask

  // single word write
  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    add(1'b1, 1'b1, addr, data);
    run();
  endtask

  // single word read
  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    add(1'b1, 1'b0, addr, '0);
    run();
    data = list_read[0];
  endtask

endmodule
