// AHB-Lite master
`timescale 1ns/1ps
package rtr_ahb_pkg;
  import rtr_tb_pkg::*;

  typedef struct {
    int tag;
    bit write;
    bit select;
    logic [11:0] addr;
    logic [2:0] size;
    logic [31:0] wdata;
  } ahb_request_t;

  class ahb_master;
    ahb_request_t pending[$];
    int next_tag;

    // address phase on the bus
    bit address_busy;
    ahb_request_t address_phase;

    // data phase on the bus
    bit data_busy;
    ahb_request_t data_phase;
    int data_waits;
    bit error_first;

    // bus outputs
    logic hsel;
    logic [11:0] haddr;
    logic [1:0] htrans;
    logic hwrite;
    logic [2:0] hsize;
    logic [31:0] hwdata;

    // results by tag
    bit done[int];
    bit error[int];
    logic [31:0] rdata[int];
    int waits[int];
    longint accept_fabric_cycle[int];

    longint fabric_cycle;
    int foreign_wait_pm;

    function new();
      next_tag = 1;
      foreign_wait_pm = 0;
      fabric_cycle = 0;
      clear();
    endfunction

    function void clear();
      address_busy = 0;
      data_busy = 0;
      error_first = 0;
      data_waits = 0;
      hsel = 0;
      haddr = '0;
      htrans = 2'b00;
      hwrite = 0;
      hsize = 3'b010;
      hwdata = '0;
    endfunction

    function int queue_access(bit write, logic [11:0] addr, logic [31:0] wdata,
                              logic [2:0] size = 3'b010, bit select = 1);
      ahb_request_t r;
      r.tag = next_tag++;
      r.write = write;
      r.select = select;
      r.addr = addr;
      r.size = size;
      r.wdata = wdata;
      pending.push_back(r);
      return r.tag;
    endfunction

    function bit idle();
      return pending.size() == 0 && !address_busy && !data_busy;
    endfunction

    // one hclk edge: hready, hresp and hrdata as the bus drove them before it
    function void step(logic hready, logic hresp, logic [31:0] hrdata, bit in_reset);
      fabric_cycle++;
      if (in_reset) begin
        if (data_busy) begin
          done[data_phase.tag] = 1;
          error[data_phase.tag] = 1;
        end
        if (address_busy)
          pending.push_front(address_phase);
        clear();
        return;
      end

      // data phase
      if (data_busy) begin
        if (hready !== 1'b1) begin
          if (hresp === 1'b1 && data_phase.select)
            error_first = 1;
          data_waits++;
          return;
        end
        if (data_phase.select) begin
          if (hresp === 1'b1 && !error_first)
            fail($sformatf("AHB error response to 0x%03h without its first cycle", data_phase.addr));
          if (hresp !== 1'b1 && error_first)
            fail($sformatf("AHB error response to 0x%03h ended with OKAY", data_phase.addr));
          if (!data_phase.write && $isunknown(hrdata))
            fail($sformatf("AHB read of 0x%03h returned unknown bits", data_phase.addr));
          error[data_phase.tag] = hresp === 1'b1;
          rdata[data_phase.tag] = hrdata;
        end else begin
          error[data_phase.tag] = 0;
          rdata[data_phase.tag] = '0;
        end
        waits[data_phase.tag] = data_waits;
        done[data_phase.tag] = 1;
        data_busy = 0;
      end

      // the bus takes the address phase at this edge
      if (address_busy) begin
        data_busy = 1;
        data_phase = address_phase;
        data_waits = 0;
        error_first = 0;
        accept_fabric_cycle[address_phase.tag] = fabric_cycle;
        address_busy = 0;
        hwdata = data_phase.write ? data_phase.wdata : 32'h0;
      end

      // next address phase
      if (pending.size() > 0) begin
        address_phase = pending.pop_front();
        address_busy = 1;
        hsel = address_phase.select;
        haddr = address_phase.addr;
        htrans = 2'b10;
        hwrite = address_phase.write;
        hsize = address_phase.size;
      end else begin
        hsel = 0;
        htrans = 2'b00;
        hwrite = 0;
        haddr = '0;
        hsize = 3'b010;
      end
    endfunction
  endclass

endpackage
