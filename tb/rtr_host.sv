// Host model on the local port
`timescale 1ns/1ps
package rtr_host_pkg;
  import rtr_tb_pkg::*;
  import rtr_ref_model_pkg::*;

  class host_model;
    ref_model sb;
    tb_packet queue[$];
    tb_packet current;
    int current_index;

    // what the host drives
    logic in_valid;
    flit_t in_flit;
    logic out_ready;

    // loc_out handshake of the last edge
    logic last_valid;
    logic last_ready;
    flit_t last_flit;

    // traffic
    bit enabled;
    int dests[$];
    int next_dest;
    bit round_robin;
    int min_length;
    int max_length;
    int start_pm;
    int gap_pm;
    int ready_pm;
    int stall_max;
    int stall_left;
    bit hold_last;
    int hold_index;
    bit holding;
    longint take_limit;
    bit judge;

    int flits_taken;
    int flits_given;

    function new(ref_model model);
      sb = model;
      current = null;
      current_index = 0;
      in_valid = 0;
      in_flit = '0;
      out_ready = 0;
      last_valid = 0;
      last_ready = 0;
      last_flit = '0;
      enabled = 0;
      next_dest = 0;
      round_robin = 1;
      min_length = 1;
      max_length = 4;
      start_pm = 1000;
      gap_pm = 0;
      ready_pm = 1000;
      stall_max = 0;
      stall_left = 0;
      hold_last = 0;
      hold_index = -1;
      holding = 0;
      take_limit = -1;
      judge = 0;
      flits_taken = 0;
      flits_given = 0;
    endfunction

    // header fields that the local port rewrites get random values here
    function tb_packet make_packet(int dest, int length, logic [1:0] first_type = TYPE_HEAD,
                                   logic [1:0] last_type = TYPE_TAIL);
      tb_packet p;
      flit_t f;
      p = sb.new_packet();
      p.host = 1;
      p.src = home_node;
      p.dest = dest;
      p.in_port = PORT_L;
      f = make_head(length == 1 ? TYPE_SINGLE : first_type, $urandom_range(4095), dest, $urandom_range(31),
                    $urandom_range(1), $urandom_range(1), $urandom_range(4095), p.id);
      f[125:124] = 2'($urandom_range(3));
      f[100:95] = 6'($urandom_range(63));
      p.flits.push_back(f);
      for (int i = 1; i < length; i++) begin
        f = make_body(i == length - 1 ? last_type : TYPE_BODY, $urandom_range(3), $urandom_range(4095), p.id);
        p.flits.push_back(f);
      end
      return p;
    endfunction

    // a lone body or tail flit with no packet around it
    function tb_packet make_stray(logic [1:0] kind);
      tb_packet p;
      p = sb.new_packet();
      p.host = 1;
      p.src = home_node;
      p.in_port = PORT_L;
      p.flits.push_back(make_body(kind, $urandom_range(3), $urandom_range(4095), p.id));
      return p;
    endfunction

    function void add(tb_packet p);
      queue.push_back(p);
    endfunction

    // drop the packet being sent, as the host's own reset would
    function void abandon();
      current = null;
      current_index = 0;
      in_valid = 0;
      holding = 0;
    endfunction

    function void generate_traffic();
      int dest;
      int length;
      if (!enabled || queue.size() > 0 || current != null || dests.size() == 0 || !chance(start_pm))
        return;
      if (round_robin) begin
        dest = dests[next_dest % dests.size()];
        next_dest++;
      end else
        dest = dests[$urandom_range(dests.size() - 1)];
      length = $urandom_range(max_length, min_length);
      queue.push_back(make_packet(dest, length));
    endfunction

    function bit busy();
      return current != null || queue.size() > 0 || in_valid;
    endfunction

    // one core_clk edge with the values the block drove before it
    function void step(logic ready_in, logic valid_out, flit_t flit_out);
      // loc_in handshake
      if (in_valid && ready_in === 1'b1) begin

        sb.host_flit(in_flit);
        flits_given++;
        in_valid = 0;
        current_index++;
        if (current_index >= current.flits.size())
          current = null;
      end

      // loc_out handshake and stability
      if (judge) begin
        if (last_valid === 1'b1 && last_ready !== 1'b1) begin
          if (valid_out !== 1'b1)
            fail("loc_out_valid fell before the flit was taken");
          else if (flit_out !== last_flit)
            fail("loc_out_flit changed while loc_out_ready was low");
        end
        if (valid_out === 1'b1 && out_ready) begin
          sb.loc_out_flit(flit_out);
          flits_taken++;
        end
      end
      last_valid = valid_out;
      last_ready = out_ready;
      last_flit = flit_out;

      // next flit to offer
      generate_traffic();
      if (!in_valid) begin
        if (current == null && queue.size() > 0) begin
          current = queue.pop_front();
          current_index = 0;
        end
        if (current != null && !chance(gap_pm)) begin
          if ((hold_last && current_index == current.flits.size() - 1 && current.flits.size() > 1) ||
              (hold_index > 0 && current_index == hold_index))
            holding = 1;
          else begin
            holding = 0;
            in_valid = 1;
            in_flit = current.flits[current_index];
          end
        end
      end

      // next loc_out_ready
      if (!judge)
        out_ready = 0;
      else if (take_limit >= 0 && flits_taken >= take_limit)
        out_ready = 0;
      else if (stall_left > 0) begin
        stall_left--;
        out_ready = 0;
      end else if (!chance(ready_pm)) begin
        out_ready = 0;
        stall_left = stall_max > 1 ? $urandom_range(stall_max - 1) : 0;
      end else
        out_ready = 1;
    endfunction
  endclass

endpackage
