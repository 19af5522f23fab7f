// Frames and scoreboard

`timescale 1ns/1ps

package sfr_scoreboard_pkg;

  import sfr_link_pkg::*;

  class sfr_frame;
    int id;
    int source;
    int vc;
    int length;
    bit [31:0] words[$];
    bit [7:0] link_seq;
    int lane;

    function new(int id, int source, int vc, int length, bit alternate = 0);
      this.id = id;
      this.source = source;
      this.vc = vc;
      this.length = length;
      for (int i = 0; i < length; i++)
        words.push_back(payload_word(id, source, vc, length, i, alternate));
    endfunction
  endclass

  typedef struct {
    int source;
    int vc;
    int length;
    bit alternate;
    int target_port;
    int target_vc;
    int stream_index;
    bit discard;
    bit stamped;
    bit delivered;
    real delivered_at;
    bit may_lose;
    bit lost;
    int link_seq;
    int lane;
    int out_link;
  } frame_record_t;

  class sfr_scoreboard;
    frame_record_t records[$];
    int stream_ids[2][4][$];
    int stream_done[2][4];
    bit [31:0] route;

    int delivered_frames;
    int lost_frames;
    int discarded_frames;
    int delivered_by_port[2];

    // Frame completion times per port, direction (0 into the switch) and lane
    real rate_times[2][2][2][$];
    int rate_bits[2][2][2][$];

    function new();
      route = 32'hBA98FEDC;
      for (int p = 0; p < 2; p++)
        for (int v = 0; v < 4; v++)
          stream_done[p][v] = -1;
    endfunction

    // Create a frame entering the switch on port source
    function sfr_frame make_frame(int source, int vc, int length, bit alternate = 0);
      sfr_frame frame;
      frame_record_t record;
      bit [3:0] entry;

      frame = new(records.size(), source, vc, length, alternate);
      entry = route[4 * (4 * source + vc) +: 4];
      record.source = source;
      record.vc = vc;
      record.length = length;
      record.alternate = alternate;
      record.discard = !entry[3];
      record.target_port = entry[2];
      record.target_vc = entry[1:0];
      record.stream_index = stream_ids[source][vc].size();
      record.stamped = 0;
      record.delivered = 0;
      record.may_lose = 0;
      record.lost = 0;
      record.out_link = -1;
      stream_ids[source][vc].push_back(frame.id);
      records.push_back(record);
      if (record.discard)
        discarded_frames++;
      return frame;
    endfunction

    function void stamped(sfr_frame frame);
      records[frame.id].stamped = 1;
      records[frame.id].link_seq = frame.link_seq;
      records[frame.id].lane = frame.lane;
    endfunction

    // Link number of a frame committed at the far end of its output port
    function void committed(bit [31:0] word0, int link);
      int id;
      id = word0[22:0];
      if (id < records.size())
        records[id].out_link = link;
    endfunction

    // Rate bookkeeping at the far ends
    function void entered(int port, int lane, int length, real now);
      rate_times[port][0][lane].push_back(now);
      rate_bits[port][0][lane].push_back(32 * length);
    endfunction

    function void left(int port, int lane, int length, real now);
      rate_times[port][1][lane].push_back(now);
      rate_bits[port][1][lane].push_back(32 * length);
    endfunction

    // Frame delivered at the far end of port
    function void deliver(int port, int vc, bit [31:0] words[$], real now);
      int id;
      int source;
      int stream_vc;
      frame_record_t record;

      if (words.size() == 0) begin
        fail("frame_empty", $sformatf("port %0d vc %0d delivered a frame without payload", port, vc));
        return;
      end
      id = words[0][22:0];
      if (id >= records.size()) begin
        fail("frame_unknown", $sformatf("port %0d vc %0d delivered unknown frame word0 %08h", port, vc, words[0]));
        return;
      end
      record = records[id];
      source = record.source;
      stream_vc = record.vc;

      if (words.size() != record.length)
        fail("frame_length", $sformatf("frame %0d: %0d words delivered, %0d sent", id, words.size(), record.length));
      for (int i = 0; i < words.size() && i < record.length; i++)
        if (words[i] !== payload_word(id, source, stream_vc, record.length, i, record.alternate)) begin
          fail("frame_payload", $sformatf("frame %0d word %0d: %08h, expected %08h", id, i, words[i],
                                          payload_word(id, source, stream_vc, record.length, i, record.alternate)));
          break;
        end

      if (record.discard)
        fail("route_discard_delivered", $sformatf("frame %0d from port %0d vc %0d delivered on port %0d vc %0d",
                                                  id, source, stream_vc, port, vc));
      else if (port != record.target_port || vc != record.target_vc)
        fail("frame_route", $sformatf("frame %0d from port %0d vc %0d: delivered on port %0d vc %0d, route gives %0d/%0d",
                                      id, source, stream_vc, port, vc, record.target_port, record.target_vc));

      if (record.delivered) begin
        fail("frame_duplicate", $sformatf("frame %0d from port %0d vc %0d delivered twice", id, source, stream_vc));
        return;
      end
      if (record.lost) begin
        fail("frame_order", $sformatf("frame %0d from port %0d vc %0d delivered after a later frame of its stream",
                                      id, source, stream_vc));
        records[id].delivered = 1;
        return;
      end

      // Account for every earlier frame of the stream
      for (int k = stream_done[source][stream_vc] + 1; k < record.stream_index; k++) begin
        int earlier;
        earlier = stream_ids[source][stream_vc][k];
        if (records[earlier].delivered)
          continue;
        records[earlier].lost = 1;
        if (records[earlier].discard)
          continue;
        lost_frames++;
        if (!records[earlier].may_lose)
          fail("frame_lost", $sformatf("frame %0d from port %0d vc %0d missing when frame %0d arrived",
                                       earlier, source, stream_vc, id));
      end
      if (record.stream_index > stream_done[source][stream_vc])
        stream_done[source][stream_vc] = record.stream_index;

      records[id].delivered = 1;
      records[id].delivered_at = now;
      delivered_frames++;
      delivered_by_port[port]++;
    endfunction

    // Loss windows for documented discards
    function void allow_loss(int source, int target);
      for (int id = 0; id < records.size(); id++) begin
        if (!records[id].stamped || records[id].delivered || records[id].discard)
          continue;
        if ((source >= 0 && records[id].source == source) || (target >= 0 && records[id].target_port == target))
          records[id].may_lose = 1;
      end
    endfunction

    function void allow_loss_frame(int id);
      records[id].may_lose = 1;
    endfunction

    // Frames still owed to a far end
    function int pending(int source = -1);
      int count;
      count = 0;
      foreach (records[id])
        if (!records[id].delivered && !records[id].discard && !records[id].lost && !records[id].may_lose
            && (source < 0 || records[id].source == source))
          count++;
      return count;
    endfunction

    function int pending_words();
      int count;
      count = 0;
      foreach (records[id])
        if (!records[id].delivered && !records[id].discard && !records[id].lost && !records[id].may_lose)
          count += records[id].length;
      return count;
    endfunction

    function int undelivered_may_lose();
      int count;
      count = 0;
      foreach (records[id])
        if (!records[id].delivered && records[id].may_lose)
          count++;
      return count;
    endfunction

    // Close every stream at the end of a run
    function void final_check();
      int missing;
      missing = 0;
      foreach (records[id]) begin
        if (records[id].delivered || records[id].discard || records[id].lost)
          continue;
        if (records[id].may_lose) begin
          lost_frames++;
          continue;
        end
        missing++;
        if (missing <= 8)
          fail("frame_not_delivered", $sformatf("frame %0d from port %0d vc %0d length %0d (stamped %0d) never delivered",
                                                id, records[id].source, records[id].vc, records[id].length,
                                                records[id].stamped));
      end
      if (missing > 8)
        fail("frame_not_delivered", $sformatf("%0d frames never delivered in total", missing));
    endfunction

    // Payload rate of one port direction, summed over lanes from first to last completion
    function real rate_mbps(int port, int direction, real start, real stop);
      real sum;

      sum = 0.0;
      for (int lane = 0; lane < 2; lane++) begin
        real first;
        real last;
        longint total;
        int count;

        count = 0;
        total = 0;
        foreach (rate_times[port][direction][lane][i]) begin
          real t;
          t = rate_times[port][direction][lane][i];
          if (t < start || t > stop)
            continue;
          if (count == 0)
            first = t;
          else
            total += rate_bits[port][direction][lane][i];
          last = t;
          count++;
        end
        if (count >= 2 && last > first)
          sum += total * 1000.0 / (last - first);
      end
      return sum;
    endfunction
  endclass

endpackage
