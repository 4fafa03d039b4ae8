// Link protocol peer
`timescale 1ns/1ps
package rtr_link_peer_pkg;
  import rtr_tb_pkg::*;

  class link_peer;
    string name;
    int port;
    bit judge;

    // restart control
    int state;
    bit configured;
    int config_wait;
    int restart_wait;
    int configure_on_answer;
    bit link_up;
    bit was_up;
    int down_grace;
    bit block_reset;

    // wire between the peer and the block
    int wire_delay;
    link_word_t wire_from_block[$];
    link_word_t wire_to_block[$];

    // transmitter
    logic [8:0] tx_next;
    logic [8:0] held_base;
    flit_t held[$];
    int replay_index;
    int timer;
    int timeout_cycles;
    flit_t txq[$];
    bit tx_open;
    bit tx_discard;

    // receiver
    logic [8:0] rx_expected;
    bit nack_out;
    bit nack_pending;
    bit ack_owed;
    bit ack_force;
    bit rx_open;
    int rx_open_seq;

    // what the block sends: checks on its transmitter
    logic [8:0] mon_next;
    flit_t mon_history[512];
    bit mon_replay;
    bit mon_rise;
    logic [8:0] mon_acked;
    bit dut_ack_seen;
    logic [8:0] dut_last_ack;
    int repeat_allowed;
    bit rx_any;
    logic [8:0] rx_last_seq;

    // error injection and behaviour
    int tx_corrupt_pm;
    int tx_drop_pm;
    int malformed_pm;
    int rx_corrupt_pm;
    int rx_drop_pm;
    int reject_pm;
    bit ack_flitless;
    bit ack_hold;
    int deaf_words;
    int deaf_flits;
    int corrupt_countdown;
    bit corrupt_now;
    int rogue_flits;
    int rx_space;

    // restart faults. Of the peer's own answers, number corrupt_answer has
    // its valid bit flipped and those between it and the first are lost.
    bit lose_answers;
    int corrupt_answer;
    bit drop_answers;
    int corrupt_answer_in;
    int answers_sent;
    link_word_t run_word;

    // restart behaviour of the block, as seen at its ports
    longint block_quiet_until;
    longint block_answer_since;
    longint block_answer_exit;
    longint block_last_answer;
    link_word_t block_exit_word;
    int requests_in_answer;
    longint recent_cycle[$];
    int recent_kind[$];
    link_word_t recent_word[$];
    bit log_words;
    logged_word_t word_log[$];

    // tallies
    int bad_words_sent;
    int bad_words_taken;
    int nacks_sent;
    int nacks_seen;
    int nacks_delivered;
    logic [8:0] last_nack_seq;
    bit nack_awaited;
    int corrupt_seq;
    int sent_behind;
    int replay_episodes;
    int rise_episodes;
    int own_timeouts;
    int own_replays;
    int restarts;
    int new_flits_sent;
    int flits_taken;
    int acks_seen;
    int flitless_acks_sent;
    int restart_requests_seen;
    int restart_answers_seen;
    int other_words_seen;
    int request_restarts;
    longint request_restart_cycle;
    peer_event_t events[$];

    function new(string peer_name, int peer_port);
      name = peer_name;
      port = peer_port;
      timeout_cycles = 300;
      configure_on_answer = -1;
      judge = 0;
      link_up = 1;
      was_up = 1;
      down_grace = 0;
      block_reset = 0;
      wire_delay = 0;
      block_quiet_until = 0;
      block_answer_since = -1;
      block_answer_exit = -1;
      block_last_answer = -1;
      requests_in_answer = 0;
      log_words = 0;
      clear_knobs();
      clear_tallies();
      cold_start(1);
    endfunction

    function void clear_knobs();
      tx_corrupt_pm = 0;
      tx_drop_pm = 0;
      malformed_pm = 0;
      rx_corrupt_pm = 0;
      rx_drop_pm = 0;
      reject_pm = 0;
      ack_flitless = 0;
      ack_hold = 0;
      deaf_words = 0;
      deaf_flits = 0;
      corrupt_countdown = -1;
      corrupt_now = 0;
      rogue_flits = 0;
      rx_space = -1;
      lose_answers = 0;
      corrupt_answer = -1;
      drop_answers = 0;
      corrupt_answer_in = 0;
    endfunction

    function void clear_tallies();
      bad_words_sent = 0;
      bad_words_taken = 0;
      nacks_sent = 0;
      nacks_seen = 0;
      nacks_delivered = 0;
      last_nack_seq = 0;
      nack_awaited = 0;
      corrupt_seq = -1;
      sent_behind = 0;
      replay_episodes = 0;
      rise_episodes = 0;
      own_timeouts = 0;
      own_replays = 0;
      restarts = 0;
      new_flits_sent = 0;
      flits_taken = 0;
      acks_seen = 0;
      flitless_acks_sent = 0;
      restart_requests_seen = 0;
      restart_answers_seen = 0;
      other_words_seen = 0;
      request_restarts = 0;
    endfunction

    // start both directions at sequence 0
    function void zero_sequences();
      tx_next = 0;
      held_base = 0;
      held.delete();
      replay_index = -1;
      timer = 0;
      rx_expected = 0;
      nack_out = 0;
      nack_pending = 0;
      ack_owed = 0;
      ack_force = 0;
      mon_next = 0;
      mon_replay = 0;
      mon_rise = 0;
      mon_acked = 9'd511;
      dut_ack_seen = 0;
      repeat_allowed = 0;
      rx_any = 0;
      rx_last_seq = 0;
    endfunction

    function void cold_start(bit is_configured);
      state = LINK_RESTART;
      configured = is_configured;
      config_wait = 0;
      restart_wait = 0;
      answers_sent = 0;
      txq.delete();
      tx_open = 0;
      tx_discard = 0;
      rx_open = 0;
      zero_sequences();
    endfunction

    function void post(int kind, flit_t flit);
      peer_event_t e;
      e.kind = kind;
      e.flit = flit;
      e.cycle = cycle;
      events.push_back(e);
    endfunction

    // the neighbour node itself is reset: everything it holds is lost.
    // Its configuration arrives wait_cycles later, or at configure_now()
    // when wait_cycles is negative.
    function void own_reset(int wait_cycles);
      post(EV_RESTART, '0);
      if (rx_open)
        post(EV_LOST, cut_marker(rx_open_seq));
      foreach (txq[i])
        post(EV_DISCARD, txq[i]);
      cold_start(0);
      config_wait = wait_cycles > 0 ? wait_cycles : 0;
      if (wait_cycles == 0)
        configure_now();
      restarts++;
    endfunction

    // configuration arrives; restart words count only after the restart
    // wait, which is the peer's own TIMEOUT unless wait_cycles is given
    function void configure_now(int wait_cycles = -1);
      configured = 1;
      config_wait = 0;
      restart_wait = wait_cycles >= 0 ? wait_cycles : timeout_cycles;
    endfunction

    // words already on the wire are lost
    function void set_wire_delay(int cycles_each_way);
      wire_delay = cycles_each_way;
      wire_from_block.delete();
      wire_to_block.delete();
      for (int i = 0; i < wire_delay; i++) begin
        wire_from_block.push_back('0);
        wire_to_block.push_back('0);
      end
    endfunction

    // a running unit takes a restart request
    function void restart_from_request();
      post(EV_RESTART, '0);
      if (rx_open)
        post(EV_CUT, cut_marker(rx_open_seq));
      rx_open = 0;
      if (tx_open)
        tx_discard = 1;
      tx_open = 0;
      zero_sequences();
      state = LINK_ANSWER;
      answers_sent = 0;
      restarts++;
      request_restarts++;
      request_restart_cycle = cycle;
    endfunction

    // queue access goes through methods: Verilator 5.046 loses wide queue
    // elements reached through a variable index into an array of handles
    function void push_flit(flit_t f);
      txq.push_back(f);
    endfunction

    function int queued();
      return txq.size();
    endfunction

    function bit next_event(output peer_event_t e);
      if (events.size() == 0)
        return 0;
      e = events.pop_front();
      return 1;
    endfunction

    function bit running();
      return state == LINK_RUNNING;
    endfunction

    function int log_size();
      return word_log.size();
    endfunction

    function logged_word_t log_entry(int index);
      return word_log[index];
    endfunction

    function int held_count();
      return held.size();
    endfunction

    function bit quiet();
      return txq.size() == 0 && held.size() == 0 && !tx_open;
    endfunction

    function void go_running(link_word_t w);
      state = LINK_RUNNING;
      run_word = w;
    endfunction

    // checks on every word that the block drives
    function void monitor(link_word_t w);
      if (!judge)
        return;
      if ($isunknown({w.valid, w.seq, w.ack_valid, w.nack, w.ack_seq, w.crc})) begin
        fail($sformatf("link %s output has unknown control bits", name));
        return;
      end
      if (word_idle(w)) begin
        if (w !== '0)
          fail($sformatf("link %s idle word is not all zero", name));
        return;
      end
      if (!link_up && down_grace == 0)
        fail($sformatf("link %s sends while link_up is low", name));
      if (w.crc !== word_crc(w))
        fail($sformatf("link %s word has a bad CRC", name));
      if (!w.valid && w.flit !== '0)
        fail($sformatf("link %s flitless word has a non-zero flit field", name));
      if (w.valid && w.ack_valid && w.nack) begin
        fail($sformatf("link %s sends a malformed word", name));
        return;
      end
      if (!w.valid && w.ack_valid && w.nack) begin
        if (w.ack_seq[8:1] != 0)
          fail($sformatf("link %s restart word with ack_seq %0d", name, w.ack_seq));
        if (w.ack_seq[0])
          restart_answers_seen++;
        else
          restart_requests_seen++;
        return;
      end
      other_words_seen++;
      if (w.nack) begin
        nacks_seen++;
        last_nack_seq = w.ack_seq;
      end
      // a good word with a flit or an acknowledgement moves the peer from the
      // answer state to running before it is handled
      if (state == LINK_RESTART || !link_up)
        return;

      // sequence order, replays and the 256 limit
      if (w.valid) begin
        if (w.seq == mon_next) begin
          if (((mon_next - mon_acked) & 9'h1FF) > 256)
            fail($sformatf("link %s sends flit %0d with more than 256 unacknowledged", name, w.seq));
          mon_history[w.seq] = w.flit;
          mon_next = mon_next + 1;
          mon_replay = 0;
          mon_rise = 0;
        end else begin
          int back;
          back = (mon_next - w.seq) & 9'h1FF;
          if (back > 256)
            fail($sformatf("link %s sends sequence %0d, next new is %0d", name, w.seq, mon_next));
          else if (w.flit !== mon_history[w.seq])
            fail($sformatf("link %s replays sequence %0d with a different flit", name, w.seq));
          if (!mon_replay) begin
            mon_replay = 1;
            if (mon_rise)
              rise_episodes++;
            else
              replay_episodes++;
          end
        end
      end

      // acknowledgement only when it changed
      if (w.ack_valid && !w.nack) begin
        acks_seen++;
        if (dut_ack_seen && w.ack_seq == dut_last_ack) begin
          if (repeat_allowed == 0)
            fail($sformatf("link %s repeats acknowledgement %0d", name, w.ack_seq));
          else
            repeat_allowed--;
        end
        dut_ack_seen = 1;
        dut_last_ack = w.ack_seq;
      end
    endfunction

    function void release_to(int count);
      for (int i = 0; i < count; i++)
        void'(held.pop_front());
      held_base = held_base + 9'(count);
      if (replay_index >= 0) begin
        replay_index -= count;
        if (replay_index < 0)
          replay_index = 0;
        if (replay_index >= held.size())
          replay_index = -1;
      end
    endfunction

    function void take_ack(logic [8:0] a);
      int d;
      d = (a - held_base) & 9'h1FF;
      if (d < held.size()) begin
        release_to(d + 1);
        timer = 0;
      end else if (a != held_base - 9'd1 && judge)
        fail($sformatf("link %s acknowledges %0d, held %0d..%0d", name, a, held_base,
                       held_base + 9'(held.size()) - 9'd1));
    endfunction

    function void take_nack(logic [8:0] n);
      int d;
      d = (n - held_base) & 9'h1FF;
      if (d <= held.size()) begin
        release_to(d);
        timer = 0;
        if (held.size() > 0) begin
          replay_index = 0;
          own_replays++;
        end
      end else if (judge)
        fail($sformatf("link %s nacks %0d, held %0d..%0d", name, n, held_base,
                       held_base + 9'(held.size()) - 9'd1));
    endfunction

    function void flit_failed();
      if (!nack_out) begin
        nack_out = 1;
        nack_pending = 1;
      end
    endfunction

    function void take_flit(logic [8:0] seq, flit_t flit);
      bit new_pass;

      // a sequence at or below the previous one starts a new replay pass
      new_pass = rx_any && ((rx_last_seq - seq) & 9'h1FF) inside {[0:256]};
      rx_any = 1;
      rx_last_seq = seq;
      if (seq != rx_expected || rx_space == 0 || (!nack_out && chance(reject_pm))) begin
        if (nack_out && new_pass && seq != rx_expected)
          nack_pending = 1;
        flit_failed();
        return;
      end
      nack_out = 0;
      rx_expected = rx_expected + 1;
      ack_owed = 1;
      flits_taken++;
      post(EV_FLIT, flit);
      if (f_type(flit) == TYPE_HEAD) begin
        rx_open = 1;
        rx_open_seq = f_seq(flit);
      end else if (f_tail(flit))
        rx_open = 0;
    endfunction

    function void receive(link_word_t w);
      bit bad;
      if (word_idle(w))
        return;
      if (deaf_words > 0) begin
        deaf_words--;
        return;
      end
      if (w.valid && deaf_flits > 0) begin
        deaf_flits--;
        return;
      end
      if (state == LINK_RUNNING && chance(rx_drop_pm))
        return;
      bad = w.crc !== word_crc(w) || (w.valid && w.ack_valid && w.nack);
      if (state == LINK_RUNNING && chance(rx_corrupt_pm))
        bad = 1;

      // a restart answer corrupted on the wire so that its valid bit reads 1
      if (!bad && state == LINK_RUNNING && corrupt_answer_in > 0 && !w.valid && w.ack_valid && w.nack &&
          w.ack_seq[0]) begin
        corrupt_answer_in--;
        w.valid = 1;
        bad = 1;
      end
      if (bad) begin
        if (state == LINK_RUNNING)
          bad_words_taken++;
        if (w.valid && state == LINK_RUNNING)
          flit_failed();
        return;
      end

      // restart words
      if (!w.valid && w.ack_valid && w.nack) begin
        case (state)
          LINK_RESTART:
            if (configured && restart_wait == 0) begin
              state = LINK_ANSWER;
              answers_sent = 0;
            end
          LINK_ANSWER:
            if (w.ack_seq[0] && !lose_answers)
              go_running(w);
          default:
            // a request waits while the cut marker has no room
            if (w.ack_seq[0])
              ack_force = 1;
            else if (!(rx_open && rx_space == 0))
              restart_from_request();
        endcase
        return;
      end
      if (state == LINK_RESTART)
        return;
      if (state == LINK_ANSWER)
        go_running(w);

      if (w.nack) begin
        nack_awaited = 0;
        take_nack(w.ack_seq);
      end else if (w.ack_valid)
        take_ack(w.ack_seq);
      if (w.valid)
        take_flit(w.seq, w.flit);
    endfunction

    // next new flit from the queue, dropping the rest of a cut packet
    function bit next_new(output flit_t f);
      while (tx_discard && txq.size() > 0) begin
        flit_t d;
        d = txq.pop_front();
        post(EV_DISCARD, d);
        if (f_tail(d))
          tx_discard = 0;
      end
      if (txq.size() == 0 || held.size() >= 256)
        return 0;
      f = txq.pop_front();
      return 1;
    endfunction

    function link_word_t transmit();
      link_word_t w;
      bit send_ack;
      bit send_nack;
      flit_t f;
      w = '0;

      if (state == LINK_RESTART) begin
        if (rogue_flits > 0) begin
          w.valid = 1;
          w.seq = 9'(8 - rogue_flits);
          w.flit = make_head(TYPE_SINGLE, 0, home_node, 2, 0, 0, 0, 0);
          rogue_flits--;
        end else begin
          w.ack_valid = 1;
          w.nack = 1;
        end
        return seal(w);
      end
      if (state == LINK_ANSWER) begin
        int index;
        w.ack_valid = 1;
        w.nack = 1;
        w.ack_seq = 9'd1;
        w = seal(w);
        index = answers_sent++;

        // answers lost on the wire, and one whose valid bit is flipped
        if (index == corrupt_answer) begin
          w.valid = 1;
          bad_words_sent++;
        end else if (drop_answers || (corrupt_answer > 0 && index > 0 && index < corrupt_answer))
          w = '0;
        else
          repeat_allowed++;
        return w;
      end

      // timeout replay
      if (held.size() > 0) begin
        timer++;
        if (timer >= timeout_cycles) begin
          timer = 0;
          replay_index = 0;
          own_timeouts++;
          own_replays++;
        end
      end else
        timer = 0;

      send_nack = nack_pending;
      send_ack = !send_nack && (ack_owed || ack_force) && !ack_hold;
      if (!(ack_flitless && (send_ack || send_nack))) begin
        if (replay_index >= 0) begin
          w.valid = 1;
          w.seq = held_base + 9'(replay_index);
          w.flit = held[replay_index];
          replay_index++;
          if (replay_index >= held.size())
            replay_index = -1;
        end else if (next_new(f)) begin
          w.valid = 1;
          w.seq = tx_next;
          w.flit = f;
          held.push_back(f);

          // mark the chosen new flit, and count the new flits behind it
          if (corrupt_countdown == 0) begin
            corrupt_now = 1;
            corrupt_seq = int'(tx_next);
            nack_awaited = 1;
            sent_behind = 0;
          end else if (nack_awaited)
            sent_behind++;
          if (corrupt_countdown >= 0)
            corrupt_countdown--;
          tx_next = tx_next + 1;
          new_flits_sent++;
          post(EV_SENT, f);
          if (f_type(f) == TYPE_HEAD)
            tx_open = 1;
          else if (f_tail(f))
            tx_open = 0;
        end
      end
      if (send_nack) begin
        nacks_sent++;
        w.nack = 1;
        w.ack_seq = rx_expected;
        nack_pending = 0;
      end else if (send_ack) begin
        w.ack_valid = 1;
        w.ack_seq = rx_expected - 9'd1;
        ack_owed = 0;
        ack_force = 0;
        if (!w.valid)
          flitless_acks_sent++;
      end
      return seal(w);
    endfunction

    // injected faults on the way to the block
    function link_word_t damage(link_word_t w);
      if (state != LINK_RUNNING)
        return w;
      if (word_idle(w)) begin
        if (chance(malformed_pm)) begin
          w.valid = 1;
          w.ack_valid = 1;
          w.nack = 1;
          w.seq = 9'($urandom);
          w.ack_seq = 9'($urandom);
          w.flit = {$urandom, $urandom, $urandom, $urandom};
          w = seal(w);
          bad_words_sent++;
        end
        return w;
      end
      if (corrupt_now) begin
        corrupt_now = 0;
        w.flit[5] = ~w.flit[5];
        bad_words_sent++;
        return w;
      end
      if (chance(tx_drop_pm))
        return '0;
      if (chance(tx_corrupt_pm)) begin
        int bit_index;
        bit_index = $urandom_range(143);
        if (bit_index < 128)
          w.flit[bit_index] = ~w.flit[bit_index];
        else
          w.crc[bit_index - 128] = ~w.crc[bit_index - 128];
        bad_words_sent++;
        return w;
      end

      // the block now knows what this word acknowledges
      if (w.nack && !w.ack_valid) begin
        nacks_delivered++;
        mon_acked = w.ack_seq - 9'd1;
      end else if (w.ack_valid && !w.nack)
        mon_acked = w.ack_seq;
      return w;
    endfunction

    function int word_kind(link_word_t w);
      if (word_idle(w))
        return KIND_IDLE;
      if (w.crc !== word_crc(w) || (w.valid && w.ack_valid && w.nack))
        return KIND_BAD;
      if (!w.valid && w.ack_valid && w.nack)
        return w.ack_seq[0] ? KIND_ANSWER : KIND_REQUEST;
      return KIND_OTHER;
    endfunction

    // Restart checks at the block's ports. from_block is what the block drove
    // before this edge, to_block what it samples at the next one, so a word
    // to the block can change its output two steps later at the earliest.
    function void watch_block(link_word_t from_block, link_word_t to_block);
      int kind_out;
      int kind_in;
      kind_out = word_kind(from_block);
      kind_in = word_kind(to_block);
      if (log_words) begin
        logged_word_t entry;
        entry.cycle = cycle;
        if (kind_out != KIND_IDLE) begin
          entry.to_block = 0;
          entry.word = from_block;
          word_log.push_back(entry);
        end
        if (kind_in != KIND_IDLE) begin
          entry.to_block = 1;
          entry.word = to_block;
          word_log.push_back(entry);
        end
      end
      if (!judge || block_reset || !link_up) begin
        block_answer_since = -1;
        recent_cycle.delete();
        recent_kind.delete();
        recent_word.delete();
        return;
      end

      // step 1: nothing but requests until the restart wait can have ended
      if (cycle < block_quiet_until && kind_out != KIND_IDLE && kind_out != KIND_REQUEST) begin
        string what;
        what = kind_out == KIND_ANSWER ? "a restart answer" : "a word other than a request";
        fail($sformatf("link %s sends %s %0d cycles before its restart wait can end", name, what,
                       block_quiet_until - cycle));
        block_quiet_until = 0;
      end

      // Answer state: answers only, until an answer or a good word reaches the
      // block. A new episode starts with the block's first answer, and a word
      // that reached it after the restart word before that answer may
      // already have ended it.
      if (kind_out == KIND_ANSWER) begin
        if (block_answer_since < 0 || (block_answer_exit >= 0 && cycle > block_answer_exit + 8)) begin
          int entry;
          block_answer_since = cycle;
          block_answer_exit = -1;
          requests_in_answer = 0;
          entry = -1;
          foreach (recent_cycle[i])
            if (recent_cycle[i] <= cycle - 2 && (recent_kind[i] == KIND_REQUEST || recent_kind[i] == KIND_ANSWER))
              entry = i;
          if (entry >= 0)
            for (int i = entry + 1; i < recent_cycle.size(); i++)
              if (block_answer_exit < 0 && (recent_kind[i] == KIND_ANSWER || recent_kind[i] == KIND_OTHER)) begin
                block_answer_exit = recent_cycle[i];
                block_exit_word = recent_word[i];
              end
          if (configure_on_answer >= 0 && !configured) begin
            configure_now(configure_on_answer);
            configure_on_answer = -1;
          end
        end
        block_last_answer = cycle;
      end else if (kind_out != KIND_IDLE && block_answer_since >= 0 &&
                   (block_answer_exit < 0 || cycle <= block_answer_exit + 1)) begin
        string what;
        what = kind_out == KIND_REQUEST ? "a restart request" : "a word other than an answer";
        fail($sformatf("link %s sends %s in the restart answer state", name, what));
        block_answer_since = -1;
      end
      if (block_answer_since >= 0 && block_answer_exit < 0) begin
        if (kind_in == KIND_REQUEST && cycle >= block_answer_since - 1)
          requests_in_answer++;
        else if (kind_in == KIND_ANSWER || kind_in == KIND_OTHER) begin
          block_answer_exit = cycle;
          block_exit_word = to_block;
        end
      end

      if (kind_in != KIND_IDLE) begin
        recent_cycle.push_back(cycle);
        recent_kind.push_back(kind_in);
        recent_word.push_back(to_block);
        if (recent_cycle.size() > 8) begin
          void'(recent_cycle.pop_front());
          void'(recent_kind.pop_front());
          void'(recent_word.pop_front());
        end
      end
    endfunction

    // one core_clk edge: din is what the block drove before it
    function link_word_t step(link_word_t din);
      link_word_t from_block;
      link_word_t dout;
      bit rise;
      from_block = din;
      rise = link_up && !was_up;
      if (!link_up && was_up)
        down_grace = 3;
      else if (down_grace > 0)
        down_grace--;
      was_up = link_up;

      if (config_wait > 0) begin
        config_wait--;
        if (config_wait == 0)
          configure_now();
      end else if (restart_wait > 0)
        restart_wait--;

      // the wire keeps the order of its words
      if (wire_delay > 0) begin
        wire_from_block.push_back(din);
        din = wire_from_block.pop_front();
      end

      // words on the wire are lost while the link is down
      monitor(din);
      if (!link_up) begin
        if (wire_delay > 0)
          set_wire_delay(wire_delay);
        watch_block(from_block, '0);
        return '0;
      end
      if (rise && state == LINK_RUNNING) begin
        if (held.size() > 0)
          replay_index = 0;
        ack_force = 1;
        mon_rise = 1;
        repeat_allowed++;
      end
      receive(din);
      dout = damage(transmit());
      if (wire_delay > 0) begin
        wire_to_block.push_back(dout);
        dout = wire_to_block.pop_front();
      end
      watch_block(from_block, dout);
      return dout;
    endfunction
  endclass

endpackage
