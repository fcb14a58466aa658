package mwt_ref;

  // register offsets
  localparam bit [11:0] REG_ID                = 12'h000;
  localparam bit [11:0] REG_CORE_STATE        = 12'h004;
  localparam bit [11:0] REG_CONTROL           = 12'h008;
  localparam bit [11:0] REG_STATUS            = 12'h00C;
  localparam bit [11:0] REG_AGE_LIMIT         = 12'h010;
  localparam bit [11:0] REG_MAP_VOLUME        = 12'h014;
  localparam bit [11:0] REG_MAP_DATA_LO       = 12'h018;
  localparam bit [11:0] REG_MAP_DATA_HI       = 12'h01C;
  localparam bit [11:0] REG_COMMAND           = 12'h020;
  localparam bit [11:0] REG_SCAN_POSITION     = 12'h024;
  localparam bit [11:0] REG_WINDOWS_OPEN      = 12'h028;
  localparam bit [11:0] REG_PARENTS_COMPLETED = 12'h040;
  localparam bit [11:0] REG_PARENTS_PARTIAL   = 12'h044;
  localparam bit [11:0] REG_PARENTS_ERROR     = 12'h048;
  localparam bit [11:0] REG_WRITES_HELD       = 12'h04C;
  localparam bit [11:0] REG_ACKS_DROPPED      = 12'h050;
  localparam bit [11:0] REG_DONES_DROPPED     = 12'h054;
  localparam bit [11:0] REG_COPIES_OK         = 12'h058;
  localparam bit [11:0] REG_COPIES_FAILED     = 12'h05C;

  localparam bit [31:0] ID_VALUE = 32'h4D575431;
  localparam bit [31:0] AGE_LIMIT_RESET = 32'h000FFFFF;

  // copy windows of the scanner
  localparam int WINDOWS = 16;

  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  // completion status
  localparam int ST_NORMAL      = -1;
  localparam int ST_OK          = 0;
  localparam int ST_PARTIAL     = 1;
  localparam int ST_FAILED      = 2;
  localparam int ST_UNMAPPED    = 3;
  localparam int ST_LENGTH_ZERO = 4;
  localparam int ST_RANGE       = 5;
  localparam int ST_SPAN        = 6;

  // command codes
  localparam int CMD_MAP_READ     = 1;
  localparam int CMD_MAP_WRITE    = 2;
  localparam int CMD_INVALIDATE   = 3;
  localparam int CMD_BITMAP_CLEAR = 4;
  localparam int CMD_BITMAP_SET   = 5;
  localparam int CMD_PORT_RETIRE  = 6;
  localparam int CMD_PORT_RESTORE = 7;

  // a region stays hot this long after its copy-done, because the window closes only after the clear is written
  localparam longint CLOSE_MARGIN = 400;

  function automatic bit [255:0] pack_write(bit [8:0] volume, bit [47:0] lba, bit [15:0] length, bit [7:0] flags,
                                            bit [31:0] tag, bit [255:0] filler);
    bit [255:0] desc;
    desc = filler;
    desc[8:0] = volume;
    desc[63:16] = lba;
    desc[79:64] = length;
    desc[87:80] = flags;
    desc[127:96] = tag;
    return desc;
  endfunction

  function automatic bit [63:0] pack_entry(bit valid, bit [2:0] ports, bit [5:0] shift, bit [15:0] target0,
                                           bit [15:0] target1, bit [15:0] target2);
    bit [63:0] entry;
    entry = '0;
    entry[0] = valid;
    entry[3:1] = ports;
    entry[9:4] = shift;
    entry[31:16] = target0;
    entry[47:32] = target1;
    entry[63:48] = target2;
    return entry;
  endfunction

  function automatic int count_ports(bit [2:0] ports);
    return int'(ports[0]) + int'(ports[1]) + int'(ports[2]);
  endfunction

  function automatic string region_name(bit [16:0] region);
    return $sformatf("%0d/%0d", region[16:8], region[7:0]);
  endfunction

  class write_rec;
    bit [8:0]  volume;
    bit [47:0] lba;
    bit [15:0] length;
    bit [7:0]  flags;
    bit [31:0] tag;
    int        status;
    bit [2:0]  ports;
    bit [15:0] target[3];
    bit [16:0] region[2];
    int        regions;
    longint    arrival;
    longint    accept_cycle;
    longint    slot;
    bit [2:0]  desc_seen;
    bit [2:0]  acked;
    bit [2:0]  accepted;
    bit [2:0]  rejected;
    bit [2:0]  retired_seen;
    bit [2:0]  retired_at_accept;
    bit [2:0]  walked;
    longint    first_take;
    bit        marked;
    bit        overtaken;
    bit        completed;
    bit        lost;
    bit        may_unmap;

    function bit touches(bit [16:0] r);
      if (status != ST_NORMAL) return 0;
      for (int i = 0; i < regions; i++) begin
        if (region[i] == r) return 1;
      end
      return 0;
    endfunction

    function bit shares(write_rec other);
      if (status != ST_NORMAL || other.status != ST_NORMAL) return 0;
      for (int i = 0; i < regions; i++) begin
        if (other.touches(region[i])) return 1;
      end
      return 0;
    endfunction

    function string name();
      return $sformatf("tag %08h (vol %0d lba %0h len %0d)", tag, volume, lba, length);
    endfunction
  endclass

  class copy_rec;
    int        window;
    bit        gen;
    bit [16:0] region;
    bit [2:0]  ports;
    bit        tainted;
    longint    issue_cycle;
    longint    completions_at_issue;
  endclass

  typedef struct {
    bit [16:0] region;
    longint    first;
    longint    last;
  } slot_range_t;

  class mwt_model;

    // replica map
    bit        map_valid[512];
    bit [2:0]  map_ports[512];
    bit [5:0]  map_shift[512];
    bit [15:0] map_target[512][3];
    int        map_prepared[512];
    bit        invalidate_running[512];

    // dirty-region bitmap, word {volume, region[7:6]}, and bits that the block may or may not have set
    bit [63:0] bitmap[2048];
    bit [63:0] bitmap_maybe[2048];

    // writes
    write_rec by_tag[bit [31:0]];
    write_rec pending[$];
    write_rec slot_owner[longint];
    longint   completions;
    longint   max_slot_seen;
    longint   arrivals;
    longint   last_port_slot[3];
    bit [2:0] retired;
    bit [2:0] walked_ports;

    // windows and copies
    copy_rec     open_copy[int];
    int          open_on_region[bit [16:0]];
    longint      last_close[bit [16:0]];
    int          last_gen[64];
    longint      last_gen_epoch[64];
    longint      invalidations;
    slot_range_t closed_ranges[$];

    // counters
    longint parents_completed;
    longint parents_partial;
    longint parents_error;
    longint acks_dropped;
    longint dones_dropped;
    longint copies_ok;
    longint copies_failed;
    longint overtaken_writes;
    longint marked_writes;

    // registers
    bit [31:0] control;
    bit [31:0] age_limit;
    bit [31:0] map_volume;
    bit [31:0] map_data_lo;
    bit [31:0] map_data_hi;
    bit [31:0] map_data_lo_mask;
    bit [31:0] command;
    bit        command_known;
    bit        resync_required;
    bit        command_refused;

    // sticky REPLICA_STALLED, known only while no stall may have begun or ended unseen
    bit        replica_stalled;
    bit        stalled_known;
    longint    stalled_changed;
    longint    stall_cycle;
    longint    stall_certain_from;
    longint    stall_possible_last;

    function new();
      core_reset();
      for (int i = 0; i < 64; i++) last_gen[i] = -1;
    endfunction

    // core reset is a link reset: everything in flight is lost
    function void core_reset();
      foreach (pending[i]) pending[i].lost = 1;
      pending.delete();
      slot_owner.delete();
      for (int v = 0; v < 512; v++) begin
        map_valid[v] = 0;
        map_ports[v] = 0;
        map_shift[v] = 0;
        map_target[v][0] = 0;
        map_target[v][1] = 0;
        map_target[v][2] = 0;
        map_prepared[v] = 0;
        invalidate_running[v] = 0;
      end
      for (int w = 0; w < 2048; w++) begin
        bitmap[w] = '0;
        bitmap_maybe[w] = '0;
      end
      completions = 0;
      max_slot_seen = -1;
      last_port_slot[0] = -1;
      last_port_slot[1] = -1;
      last_port_slot[2] = -1;
      retired = 0;
      walked_ports = 0;
      open_copy.delete();
      open_on_region.delete();
      last_close.delete();
      closed_ranges.delete();
      for (int i = 0; i < 64; i++) last_gen[i] = -1;
      parents_completed = 0;
      parents_partial = 0;
      parents_error = 0;
      acks_dropped = 0;
      dones_dropped = 0;
      copies_ok = 0;
      copies_failed = 0;
      overtaken_writes = 0;
      marked_writes = 0;
      control = 0;
      age_limit = AGE_LIMIT_RESET;
      map_volume = 0;
      map_data_lo = 0;
      map_data_hi = 0;
      map_data_lo_mask = '1;
      command = 0;
      command_known = 1;
      resync_required = 1;
      command_refused = 0;
      replica_stalled = 0;
      stalled_known = 1;
      stalled_changed = stall_cycle;
      stall_certain_from = -1;
      stall_possible_last = -1;
    endfunction

    // bitmap
    function bit bit_of(bit [16:0] region);
      return bitmap[{region[16:6]}][region[5:0]];
    endfunction

    function bit maybe_of(bit [16:0] region);
      return bitmap_maybe[{region[16:6]}][region[5:0]];
    endfunction

    function void set_bit(bit [16:0] region, longint cycle, bit maybe = 0);
      if (maybe) bitmap_maybe[{region[16:6]}][region[5:0]] = 1;
      else bitmap[{region[16:6]}][region[5:0]] = 1;
      foreach (pending[i]) begin
        if (!pending[i].marked && pending[i].touches(region)) mark(pending[i]);
      end
    endfunction

    function void clear_bit(bit [16:0] region);
      bitmap[{region[16:6]}][region[5:0]] = 0;
      bitmap_maybe[{region[16:6]}][region[5:0]] = 0;
    endfunction

    function int dirty_regions_of_valid_volumes();
      int n;
      n = 0;
      for (int w = 0; w < 2048; w++) begin
        if (bitmap[w] != 0 && map_valid[w >> 2]) n += $countones(bitmap[w]);
      end
      return n;
    endfunction

    function string dirty_list();
      string text;
      int n;
      text = "";
      n = 0;
      for (int w = 0; w < 2048 && n < 6; w++) begin
        if (bitmap[w] == 0 || !map_valid[w >> 2]) continue;
        for (int b = 0; b < 64 && n < 6; b++) begin
          if (bitmap[w][b]) begin
            text = {text, " ", region_name({w[10:0], b[5:0]})};
            n++;
          end
        end
      end
      return text;
    endfunction

    function int dirty_regions_of(int volume);
      int n;
      n = 0;
      for (int w = volume * 4; w < volume * 4 + 4; w++) n += $countones(bitmap[w]);
      return n;
    endfunction

    function bit region_hot(bit [16:0] region, longint cycle);
      if (bit_of(region) || maybe_of(region)) return 1;
      if (open_on_region.exists(region) && open_on_region[region] > 0) return 1;
      if (last_close.exists(region) && cycle - last_close[region] < CLOSE_MARGIN) return 1;
      return 0;
    endfunction

    // a write that may be held, and every younger write on its regions, may be overtaken
    function void mark(write_rec w);
      bit found;
      if (w.marked || w.status != ST_NORMAL) return;
      w.marked = 1;
      marked_writes++;
      found = 0;
      foreach (pending[i]) begin
        if (pending[i] == w) found = 1;
        else if (found && !pending[i].marked && pending[i].shares(w)) mark(pending[i]);
      end
    endfunction

    function longint slot_of(bit [9:0] slot, bit gen, output string err);
      longint ptr;
      longint distance;
      err = "";
      ptr = longint'({gen, slot});
      distance = (ptr - completions) & 2047;
      if (distance >= 1024) begin
        err = $sformatf("slot %0d gen %0d lies outside the live range (reclaim pointer %0d)", slot, gen,
                        completions & 2047);
        return -1;
      end
      return completions + distance;
    endfunction

    function string check_ranges(write_rec w);
      if (w.slot < 0 || w.status != ST_NORMAL) return "";
      foreach (closed_ranges[i]) begin
        if (w.touches(closed_ranges[i].region) && w.slot >= closed_ranges[i].first &&
            w.slot <= closed_ranges[i].last) begin
          return $sformatf("%s on region %s committed (slot %0d) while a copy window on the region was open",
                           w.name(), region_name(closed_ranges[i].region), w.slot);
        end
      end
      return "";
    endfunction

    function string bind_slot(write_rec w, longint slot);
      if (w.slot >= 0) begin
        if (w.slot != slot) return $sformatf("%s seen with slot %0d and slot %0d", w.name(), w.slot, slot);
        return "";
      end
      if (slot_owner.exists(slot)) begin
        return $sformatf("slot %0d given to %s and %s", slot, slot_owner[slot].name(), w.name());
      end
      w.slot = slot;
      slot_owner[slot] = w;
      if (slot > max_slot_seen) max_slot_seen = slot;
      return check_ranges(w);
    endfunction

    // write accepted at the edge after this cycle
    function string accept(bit [255:0] desc, longint cycle);
      write_rec w;
      bit [48:0] last;
      bit [48:0] first_region;
      bit [48:0] last_region;
      w = new();
      w.volume = desc[8:0];
      w.lba = desc[63:16];
      w.length = desc[79:64];
      w.flags = desc[87:80];
      w.tag = desc[127:96];
      w.arrival = arrivals++;
      w.accept_cycle = cycle;
      w.first_take = -1;
      w.slot = -1;
      w.regions = 0;
      if (by_tag.exists(w.tag)) return $sformatf("bench reused tag %08h", w.tag);
      w.ports = map_valid[w.volume] ? map_ports[w.volume] : 3'b000;
      for (int p = 0; p < 3; p++) w.target[p] = map_target[w.volume][p];
      last = {1'b0, w.lba} + {33'd0, w.length} - 49'd1;
      first_region = {1'b0, w.lba} >> map_shift[w.volume];
      last_region = last >> map_shift[w.volume];
      if (!map_valid[w.volume]) w.status = ST_UNMAPPED;
      else if (w.length == 0) w.status = ST_LENGTH_ZERO;
      else if (last[48] || last_region > 255) w.status = ST_RANGE;
      else if (last_region - first_region > 1) w.status = ST_SPAN;
      else w.status = ST_NORMAL;
      if (w.status == ST_NORMAL) begin
        w.region[0] = {w.volume, first_region[7:0]};
        w.region[1] = {w.volume, last_region[7:0]};
        w.regions = (last_region != first_region) ? 2 : 1;
        w.retired_seen = retired & w.ports;
        w.retired_at_accept = retired & w.ports;
      end
      by_tag[w.tag] = w;
      pending.push_back(w);
      if (w.status == ST_NORMAL) begin
        for (int i = 0; i < w.regions; i++) begin
          if (region_hot(w.region[i], cycle)) w.marked = 1;
        end
        foreach (pending[i]) begin
          if (pending[i] != w && pending[i].marked && pending[i].shares(w)) w.marked = 1;
        end
        if (w.marked) marked_writes++;
      end
      return "";
    endfunction

    function write_rec find(bit [31:0] tag);
      if (!by_tag.exists(tag)) return null;
      return by_tag[tag];
    endfunction

    // replica descriptor taken on port p
    function string replica_desc(int p, bit [127:0] data, longint cycle);
      write_rec w;
      longint slot;
      string err;
      w = find(data[127:96]);
      if (w == null) return $sformatf("port %0d sent a descriptor with unknown tag %08h", p, data[127:96]);
      if (w.lost) return $sformatf("port %0d sent %s, which was lost by a core reset", p, w.name());
      if (w.completed) return $sformatf("port %0d sent %s after its completion", p, w.name());
      if (w.status != ST_NORMAL) return $sformatf("port %0d sent %s, which must complete with status %0d", p,
                                                   w.name(), w.status);
      if (!w.ports[p]) return $sformatf("port %0d sent %s, whose volume uses ports %03b", p, w.name(), w.ports);
      if (w.retired_at_accept[p]) return $sformatf("port %0d is retired and sent %s", p, w.name());
      if (w.retired_seen[p]) return $sformatf("port %0d sent %s after its retirement counted the port as rejected", p,
                                              w.name());
      if (w.desc_seen[p]) return $sformatf("port %0d sent %s twice", p, w.name());
      if (data[12:11] != p[1:0]) return $sformatf("port %0d sent %s with port field %0d", p, w.name(), data[12:11]);
      if (data[15:13] != w.flags[2:0]) return $sformatf("port %0d sent %s with flags %03b, expected %03b", p,
                                                         w.name(), data[15:13], w.flags[2:0]);
      if (data[31:16] != w.target[p]) return $sformatf("port %0d sent %s with target %04h, expected %04h", p,
                                                        w.name(), data[31:16], w.target[p]);
      if (data[79:32] != w.lba) return $sformatf("port %0d sent %s with lba %0h", p, w.name(), data[79:32]);
      if (data[95:80] != w.length) return $sformatf("port %0d sent %s with length %0d", p, w.name(),
                                                     data[95:80]);
      slot = slot_of(data[9:0], data[10], err);
      if (err != "") return $sformatf("port %0d, %s: %s", p, w.name(), err);
      if (slot <= last_port_slot[p]) return $sformatf("port %0d sent %s (slot %0d) after slot %0d: not in commit order",
                                                      p, w.name(), slot, last_port_slot[p]);
      err = bind_slot(w, slot);
      if (err != "") return err;
      last_port_slot[p] = slot;
      if (w.first_take < 0) w.first_take = cycle;
      w.desc_seen = w.desc_seen | (3'b001 << p);
      return "";
    endfunction

    // acknowledgement taken on port p; junk ones are built by the bench never to count
    function string replica_ack(int p, bit [63:0] data, bit junk);
      write_rec w;
      longint slot;
      string err;
      if (junk) begin
        acks_dropped++;
        return "";
      end
      slot = slot_of(data[9:0], data[10], err);
      if (err != "") return $sformatf("bench acknowledged a dead slot on port %0d: %s", p, err);
      if (!slot_owner.exists(slot)) return $sformatf("bench acknowledged slot %0d on port %0d with no owner", slot, p);
      w = slot_owner[slot];
      if (w.acked[p]) return $sformatf("bench acknowledged %s twice on port %0d", w.name(), p);
      w.acked = w.acked | (3'b001 << p);
      if (data[11]) w.rejected = w.rejected | (3'b001 << p);
      else w.accepted = w.accepted | (3'b001 << p);
      return "";
    endfunction

    function bit [7:0] expected_status(write_rec w, output bit [2:0] accepted, output bit [2:0] rejected,
                                       output string err);
      err = "";
      accepted = 0;
      rejected = 0;
      if (w.status != ST_NORMAL) return w.status[7:0];
      for (int p = 0; p < 3; p++) begin
        if (!w.ports[p]) continue;
        if (w.acked[p]) begin
          accepted[p] = w.accepted[p];
          rejected[p] = w.rejected[p];
        end else if (w.retired_seen[p]) begin
          rejected[p] = 1;
        end else begin
          err = $sformatf("%s completed before port %0d acknowledged it", w.name(), p);
        end
      end
      if (accepted == w.ports) return ST_OK;
      if (accepted == 0) return ST_FAILED;
      return ST_PARTIAL;
    endfunction

    // host completion taken
    function string completion(bit [63:0] data, longint cycle);
      write_rec w;
      bit [7:0] status;
      bit [2:0] accepted;
      bit [2:0] rejected;
      string err;
      int index;
      w = find(data[31:0]);
      if (w == null) return $sformatf("completion with unknown tag %08h", data[31:0]);
      if (w.lost) return $sformatf("completion of %s, which was lost by a core reset", w.name());
      if (w.completed) return $sformatf("second completion of %s", w.name());
      if (data[47:46] != 0 || data[63:57] != 0) return $sformatf("completion of %s has reserved bits set: %016h",
                                                                  w.name(), data);
      if (data[56:48] != w.volume) return $sformatf("completion of %s gives volume %0d", w.name(), data[56:48]);
      if (w.may_unmap && data[39:32] == ST_UNMAPPED && w.desc_seen == 0) begin
        w.status = ST_UNMAPPED;
        w.regions = 0;
      end
      err = bind_slot(w, completions);
      if (err != "") return $sformatf("completion out of commit order: %s", err);
      status = expected_status(w, accepted, rejected, err);
      if (err != "") return err;
      if (data[39:32] != status || data[42:40] != accepted || data[45:43] != rejected) begin
        return $sformatf("completion of %s: status %0d accepted %03b rejected %03b, expected %0d %03b %03b",
                         w.name(), data[39:32], data[42:40], data[45:43], status, accepted, rejected);
      end

      // every older write still waiting must have been eligible for a hold
      index = -1;
      foreach (pending[i]) begin
        if (pending[i] == w) begin
          index = i;
          break;
        end
        if (!pending[i].marked) begin
          return $sformatf("%s completed ahead of older %s, which no window or held write could hold",
                           w.name(), pending[i].name());
        end
        if (!pending[i].overtaken) begin
          pending[i].overtaken = 1;
          overtaken_writes++;
        end
      end
      if (index < 0) return $sformatf("completion of %s, which is not pending", w.name());
      pending.delete(index);

      // a failed parent is marked when one of its rejections may stand for a replica that a walk left unknown
      if (status == ST_PARTIAL || (status == ST_FAILED && (rejected & w.walked) != 0)) begin
        for (int i = 0; i < w.regions; i++) set_bit(w.region[i], cycle);
      end else if (status == ST_FAILED && (rejected & ~w.retired_at_accept & walked_ports) != 0) begin
        for (int i = 0; i < w.regions; i++) set_bit(w.region[i], cycle, 1);
      end
      if (pending.size() == 0) walked_ports = 0;
      if (w.status == ST_NORMAL) begin
        for (int i = 0; i < w.regions; i++) begin
          if (open_on_region.exists(w.region[i]) && open_on_region[w.region[i]] > 0) begin
            return $sformatf("%s completed while the copy of region %s was in flight", w.name(),
                             region_name(w.region[i]));
          end
        end
      end
      w.completed = 1;
      slot_owner.delete(completions);
      completions++;
      parents_completed++;
      if (status == ST_PARTIAL || status == ST_FAILED) parents_partial++;
      if (status >= ST_UNMAPPED) parents_error++;

      // ranges wholly below the reclaim pointer can match no later write
      for (int i = closed_ranges.size() - 1; i >= 0; i--) begin
        if (closed_ranges[i].last < completions) closed_ranges.delete(i);
      end
      return "";
    endfunction

    // copy descriptor taken by the resync engine
    function string copy_issue(bit [127:0] data, longint cycle);
      copy_rec c;
      int window;
      bit gen;
      bit [8:0] volume;
      bit [5:0] shift;
      bit [47:0] lba;
      bit [47:0] region_number;
      bit [16:0] region;
      window = int'(data[5:0]);
      gen = data[6];
      volume = data[15:7];
      shift = data[21:16];
      lba = data[79:32];
      if (data[31:25] != 0) return $sformatf("copy descriptor has bits [31:25] set: %032h", data);
      if (open_copy.exists(window)) return $sformatf("copy on window %0d while its previous copy is in flight", window);
      if (!map_valid[volume] && !invalidate_running[volume]) return $sformatf("copy of volume %0d, which is not mapped",
                                                                               volume);
      if (shift != map_shift[volume] || data[24:22] != map_ports[volume] || data[95:80] != map_target[volume][0] ||
          data[111:96] != map_target[volume][1] || data[127:112] != map_target[volume][2]) begin
        return $sformatf("copy of volume %0d does not match its map entry: %032h", volume, data);
      end
      region_number = lba >> shift;
      if ((region_number << shift) != lba || region_number > 255) begin
        return $sformatf("copy of volume %0d has lba %0h, not a region start under shift %0d", volume, lba, shift);
      end
      region = {volume, region_number[7:0]};
      if (!bit_of(region) && !maybe_of(region)) begin
        return $sformatf("copy of region %s, whose bitmap bit is clear", region_name(region));
      end
      if (open_on_region.exists(region) && open_on_region[region] > 0) begin
        return $sformatf("second copy of region %s while one is in flight", region_name(region));
      end
      // a window closed without a copy after an INVALIDATE flips its generation unseen
      if (last_gen[window] >= 0 && last_gen_epoch[window] == invalidations && gen == last_gen[window][0]) begin
        return $sformatf("window %0d issued twice with generation %0d", window, gen);
      end
      foreach (pending[i]) begin
        if (pending[i].slot >= 0 && pending[i].touches(region)) begin
          return $sformatf("copy of region %s issued while committed %s had not completed", region_name(region),
                           pending[i].name());
        end
      end
      c = new();
      c.window = window;
      c.gen = gen;
      c.region = region;
      c.ports = data[24:22];
      c.tainted = (c.ports & retired) != 0;
      c.issue_cycle = cycle;
      c.completions_at_issue = completions;
      open_copy[window] = c;
      if (!open_on_region.exists(region)) open_on_region[region] = 0;
      open_on_region[region]++;
      last_gen[window] = int'(gen);
      last_gen_epoch[window] = invalidations;
      return "";
    endfunction

    function bit [16:0] copy_region(int window);
      return open_copy[window].region;
    endfunction

    // copy-done taken; junk ones are built by the bench never to count
    function string copy_done(int window, bit gen, bit failed, bit junk, longint cycle);
      copy_rec c;
      slot_range_t range;
      if (junk) begin
        dones_dropped++;
        return "";
      end
      if (!open_copy.exists(window)) return $sformatf("bench answered window %0d, which has no copy", window);
      c = open_copy[window];
      open_copy.delete(window);
      open_on_region[c.region]--;
      last_close[c.region] = cycle;
      // a copy that overlapped the retirement of one of its ports may have missed that replica
      if (failed || c.tainted) begin
        copies_failed++;
      end else begin
        copies_ok++;
        clear_bit(c.region);
      end

      // writes on the region committed before now took slots up to the highest seen
      range.region = c.region;
      range.first = c.completions_at_issue;
      range.last = max_slot_seen;
      if (range.last >= range.first) begin
        closed_ranges.push_back(range);
        foreach (pending[i]) begin
          string err;
          err = check_ranges(pending[i]);
          if (err != "") return err;
        end
      end
      return "";
    endfunction

    function int open_copies();
      return open_copy.size();
    endfunction

    function int pending_writes();
      return pending.size();
    endfunction

    function bit write_done(bit [31:0] tag);
      write_rec w;
      w = find(tag);
      if (w == null) return 0;
      return w.completed;
    endfunction

    // command written to COMMAND: must it be refused?
    function bit command_refusal(bit [31:0] value, bit busy);
      int op;
      int volume;
      bit [63:0] staged;
      op = int'(value[3:0]);
      volume = int'(map_volume[8:0]);
      staged = {map_data_hi, map_data_lo};
      if (busy) return 1;
      if (op < CMD_MAP_READ || op > CMD_PORT_RESTORE) return 1;
      if ((op == CMD_PORT_RETIRE || op == CMD_PORT_RESTORE) && value[5:4] == 2'd3) return 1;
      case (op)
        CMD_MAP_WRITE: begin
          if (map_valid[volume] || !staged[0] || count_ports(staged[3:1]) < 2 || staged[9:4] > 40) return 1;
          if (map_prepared[volume] == 2) return 0;
          if (map_prepared[volume] != 1) return 1;
          return staged[3:1] != map_ports[volume] || staged[9:4] != map_shift[volume] ||
                 staged[31:16] != map_target[volume][0] || staged[47:32] != map_target[volume][1] ||
                 staged[63:48] != map_target[volume][2];
        end
        CMD_INVALIDATE: return !map_valid[volume];
        CMD_BITMAP_CLEAR: return map_valid[volume];
        CMD_BITMAP_SET: return map_valid[volume];
        default: return 0;
      endcase
    endfunction

    function void command_refuse();
      command_refused = 1;
    endfunction

    // command answered in this cycle, written in cycle from
    function void command_apply(bit [31:0] value, longint cycle, longint from = -1);
      int op;
      int port;
      int volume;
      bit [63:0] staged;
      op = int'(value[3:0]);
      port = int'(value[5:4]);
      volume = int'(map_volume[8:0]);
      staged = {map_data_hi, map_data_lo};
      command = value;
      command_known = 1;
      case (op)
        CMD_MAP_READ: begin
          map_data_lo = {map_target[volume][0], 4'd0, 2'(map_prepared[volume]), map_shift[volume],
                         map_ports[volume], map_valid[volume]};
          map_data_hi = {map_target[volume][2], map_target[volume][1]};
          map_data_lo_mask = '1;
        end
        CMD_MAP_WRITE: begin
          map_valid[volume] = 1;
          map_ports[volume] = staged[3:1];
          map_shift[volume] = staged[9:4];
          map_target[volume][0] = staged[31:16];
          map_target[volume][1] = staged[47:32];
          map_target[volume][2] = staged[63:48];
          map_prepared[volume] = 0;
        end
        CMD_INVALIDATE: begin
          map_valid[volume] = 0;
          map_prepared[volume] = 0;
          invalidate_running[volume] = 1;
          invalidations++;

          // a write that had not reached its map read when the entry was cleared completes as UNMAPPED
          foreach (pending[i]) begin
            if (pending[i].volume == volume && pending[i].status == ST_NORMAL && pending[i].desc_seen == 0) begin
              pending[i].may_unmap = 1;
            end
          end
        end
        CMD_BITMAP_CLEAR: begin
          for (int w = volume * 4; w < volume * 4 + 4; w++) begin
            bitmap[w] = '0;
            bitmap_maybe[w] = '0;
          end
          map_prepared[volume] = 1;
        end
        CMD_BITMAP_SET: begin
          for (int r = 0; r < 256; r++) set_bit({volume[8:0], r[7:0]}, cycle);
          map_prepared[volume] = 2;
        end
        CMD_PORT_RETIRE: begin
          retired[port] = 1;
          if (pending.size() > 0) walked_ports[port] = 1;
          foreach (open_copy[w]) begin
            if (open_copy[w].ports[port]) open_copy[w].tainted = 1;
          end
          foreach (pending[i]) begin
            write_rec w;
            w = pending[i];
            if (w.status == ST_NORMAL && w.ports[port]) begin
              walk_zone(w, port, cycle, from);
              w.retired_seen = w.retired_seen | (3'b001 << port);
            end
          end
        end
        CMD_PORT_RESTORE: retired[port] = 0;
        default: ;
      endcase
    endfunction

    // a parent that the walk surely finds allocated and not yet passed to the completion unit is flagged for the
    // port. The walk starts between the command's write and its response, and the ports show neither the commit of
    // a parent that has presented no descriptor nor the hand-off of one with every acknowledgement in. The table also
    // flags its parents with every port walked since it was last empty, so a failed parent with a rejection on such
    // a port, not retired at its acceptance, may be marked or not.
    function void walk_zone(write_rec w, int port, longint cycle, longint from);
      if (w.retired_at_accept[port] || w.accept_cycle + 6 >= cycle) return;
      if (w.first_take >= 0 && w.first_take <= from && (w.ports & ~w.retired_seen & ~w.acked) != 0) w.walked[port] = 1;
    endfunction

    function void invalidate_finished(int volume);
      invalidate_running[volume] = 0;
    endfunction

    // the bench says in every cycle whether the table is stalled for certain, or may be
    function void stall_state(longint cycle, bit certain, bit possible);
      stall_cycle = cycle;
      if (!certain) stall_certain_from = -1;
      else if (stall_certain_from < 0) stall_certain_from = cycle;
      if (certain || possible) stall_possible_last = cycle;
      if (certain && !(replica_stalled && stalled_known)) begin
        replica_stalled = 1;
        stalled_known = 1;
        stalled_changed = cycle;
      end else if (possible && !replica_stalled && stalled_known) begin
        stalled_known = 0;
        stalled_changed = cycle;
      end
    endfunction

    // W1C of an access that began in cycle from. A stall that holds now sets the bit again whatever the write did.
    function void stalled_clear(longint from);
      if (stall_certain_from >= 0) return;
      replica_stalled = 0;
      stalled_known = stall_possible_last < from;
      stalled_changed = stall_cycle;
    endfunction

    // a read of an unknown bit that began in cycle from: a 1 stays until cleared, and a 0 holds while no stall
    // was possible since
    function void stalled_read(bit value, longint from);
      if (stalled_known) return;
      if (value) replica_stalled = 1;
      else if (stall_possible_last >= from) return;
      stalled_known = 1;
      stalled_changed = stall_cycle;
    endfunction

    // register write with strobes, from the cycle of its submission; returns the expected response. COMMAND comes
    // here only without byte 0, which starts nothing
    function bit [1:0] register_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, longint from = -1);
      bit [31:0] mask;
      for (int b = 0; b < 4; b++) mask[b*8 +: 8] = {8{strobe[b]}};
      case ({address[11:2], 2'b00})
        REG_ID, REG_CORE_STATE, REG_SCAN_POSITION, REG_WINDOWS_OPEN, REG_PARENTS_COMPLETED, REG_PARENTS_PARTIAL,
        REG_PARENTS_ERROR, REG_WRITES_HELD, REG_ACKS_DROPPED, REG_DONES_DROPPED, REG_COPIES_OK,
        REG_COPIES_FAILED: return RESP_OKAY;
        REG_CONTROL: control = ((control & ~mask) | (data & mask)) & 32'h1;
        REG_AGE_LIMIT: age_limit = ((age_limit & ~mask) | (data & mask)) & 32'hF_FFFF;
        REG_MAP_VOLUME: map_volume = ((map_volume & ~mask) | (data & mask)) & 32'h1FF;
        REG_MAP_DATA_LO: begin
          map_data_lo = (map_data_lo & ~mask) | (data & mask);
          map_data_lo_mask = map_data_lo_mask | mask;
        end
        REG_MAP_DATA_HI: map_data_hi = (map_data_hi & ~mask) | (data & mask);
        REG_COMMAND: ;
        REG_STATUS: begin
          if (strobe[0] && data[0]) resync_required = 0;
          if (strobe[0] && data[1]) stalled_clear(from);
          if (strobe[0] && data[3]) command_refused = 0;
        end
        default: return RESP_SLVERR;
      endcase
      return RESP_OKAY;
    endfunction

    // expected read value of an access submitted in cycle from; mask gives the bits that the model knows
    function bit [1:0] register_read(bit [11:0] address, bit quiet, output bit [31:0] value,
                                     output bit [31:0] mask, input longint from = -1);
      value = 0;
      mask = '1;
      case ({address[11:2], 2'b00})
        REG_ID: value = ID_VALUE;
        REG_CORE_STATE: value = 1;
        REG_CONTROL: value = control;
        REG_STATUS: begin
          value = {25'd0, retired, command_refused, 1'b0, replica_stalled, resync_required};
          mask = (stalled_known && stalled_changed < from) ? 32'hFFFF_FFFB : 32'hFFFF_FFF9;
        end
        REG_AGE_LIMIT: value = age_limit;
        REG_MAP_VOLUME: value = map_volume;
        REG_MAP_DATA_LO: begin
          value = map_data_lo;
          mask = map_data_lo_mask;
        end
        REG_MAP_DATA_HI: value = map_data_hi;
        REG_COMMAND: begin
          value = command;
          if (!command_known) mask = 0;
        end
        REG_SCAN_POSITION: mask = 32'hFFFF_F800;
        REG_WINDOWS_OPEN: begin
          mask = 32'hFFFF_FF80;
          value = 0;
        end
        REG_PARENTS_COMPLETED: value = 32'(parents_completed);
        REG_PARENTS_PARTIAL: value = 32'(parents_partial);
        REG_PARENTS_ERROR: value = 32'(parents_error);
        REG_WRITES_HELD: begin
          value = 0;
          mask = 0;
        end
        REG_ACKS_DROPPED: value = 32'(acks_dropped);
        REG_DONES_DROPPED: value = 32'(dones_dropped);
        REG_COPIES_OK: value = 32'(copies_ok);
        REG_COPIES_FAILED: value = 32'(copies_failed);
        default: begin
          mask = 0;
          return RESP_SLVERR;
        end
      endcase
      if (!quiet && address >= REG_PARENTS_COMPLETED) mask = 0;
      return RESP_OKAY;
    endfunction

  endclass

endpackage
