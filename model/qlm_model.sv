`timescale 1ns/1ps

package qlm_model_pkg;

  localparam int POINTER_COUNT = 1 << 20;
  localparam int QUEUE_COUNT = 256;
  localparam int CONFIG_QUEUE = 256;
  localparam int QUEUE_LIMIT = 4095;
  localparam int APPEND_VISIBLE_LCLK = 8;
  localparam int OVERTAKE_LIMIT = 7;
  localparam int COUNTER_MAX = 65535;

  // a command or a grant this close to an lclk reset may or may not have reached the core
  localparam int RESET_UNCERTAIN_COMMANDS = 20;
  localparam int RESET_UNCERTAIN_GRANT_LCLK = 8;
  localparam int RESET_UNCOUNTED_LCLK = 8;
  localparam int RESET_RECOVERED_FRESH = 20;
  localparam int GRANT_PATH_LIMIT = 17;

  localparam logic [31:0] IDENT_VALUE = 32'h514C_0100;

  localparam int REG_IDENT = 0;
  localparam int REG_FREE_COUNT = 1;
  localparam int REG_NEXT_UNUSED = 2;
  localparam int REG_INVALID_COMMANDS = 3;
  localparam int REG_REJECTED_APPENDS = 4;
  localparam int REG_CORRECTED_ERRORS = 5;
  localparam int REG_UNCORRECTABLE_ERRORS = 6;
  localparam int REG_DISCARDED_RETURNS = 7;
  localparam int REG_DISCARDED_COMMANDS = 8;
  localparam int REG_RECOVERED_GRANTS = 9;

  localparam int STATUS_ELEMENT = 0;
  localparam int STATUS_CORRECTED = 1;
  localparam int STATUS_UNCORRECTABLE = 2;
  localparam int STATUS_EMPTY = 3;
  localparam int STATUS_READ = 4;
  localparam int STATUS_WRITE = 5;

  localparam int OPCODE_APPEND = 0;
  localparam int OPCODE_RELEASE = 1;
  localparam int OPCODE_CONFIG_READ = 0;
  localparam int OPCODE_CONFIG_WRITE = 1;
  localparam int OPCODE_CONFIG_NOP = 2;

  typedef enum byte unsigned {
    POINTER_FREE,
    POINTER_HELD,
    POINTER_QUEUED,
    POINTER_SENTINEL,
    POINTER_LOST,
    POINTER_UNCERTAIN,
    POINTER_SKIPPED
  } pointer_state_e;

  localparam int POINTER_STATES = 7;

  typedef struct packed {
    logic [8:0]  queue;
    logic [1:0]  opcode;
    logic        release_valid;
    logic [19:0] release_pointer;
    logic [19:0] pointer;
    logic [43:0] descriptor;
  } command_t;

  typedef struct packed {
    logic [3:0]  status;
    logic [7:0]  queue;
    logic [7:0]  length;
    logic [19:0] pointer;
    logic [43:0] descriptor;
  } return_t;

  typedef enum int {
    KIND_APPEND,
    KIND_RELEASE,
    KIND_CONFIG,
    KIND_NOP,
    KIND_INVALID
  } command_kind_e;

  function automatic logic [95:0] make_command(int queue, int opcode, bit release_valid, logic [19:0] release_pointer,
                                               logic [19:0] pointer, logic [43:0] descriptor);
    command_t command;
    command.queue = queue[8:0];
    command.opcode = opcode[1:0];
    command.release_valid = release_valid;
    command.release_pointer = release_valid ? release_pointer : 20'd0;
    command.pointer = pointer;
    command.descriptor = descriptor;
    return command;
  endfunction

  function automatic logic [95:0] make_config(bit write, logic [11:0] address, logic [31:0] data, logic [19:0] tag);
    return make_command(CONFIG_QUEUE, write ? OPCODE_CONFIG_WRITE : OPCODE_CONFIG_READ, 1'b0, 20'd0, tag, {address, data});
  endfunction

  function automatic bit command_is_valid(logic [95:0] raw);
    command_t command = raw;
    if (command.queue < CONFIG_QUEUE) return command.opcode <= 1;
    if (command.queue == CONFIG_QUEUE) return command.opcode <= 2;
    return 1'b0;
  endfunction

  function automatic int saturate(int value);
    return value > COUNTER_MAX ? COUNTER_MAX : value;
  endfunction

  class qlm_element;
    int          queue;
    logic [19:0] pointer;
    logic [43:0] descriptor;
    longint      accepted;
    longint      command;
    bit          aged;
    bit          removed;
    bit          uncertain;
    bit          regranted;
    int          error_kind;
    logic [63:0] error_mask;

    function new();
      queue = 0;
      pointer = '0;
      descriptor = '0;
      accepted = 0;
      command = 0;
      aged = 1'b0;
      removed = 1'b0;
      uncertain = 1'b0;
      regranted = 1'b0;
      error_kind = 0;
      error_mask = '0;
    endfunction
  endclass

  class qlm_request;
    longint serial;
    int     queue;
    longint accepted;
    int     overtaken;

    function new();
      serial = 0;
      queue = 0;
      accepted = 0;
      overtaken = 0;
    endfunction
  endclass

  class qlm_config_command;
    longint      command;
    logic [19:0] tag;
    logic [11:0] address;
    bit          write;
    logic [31:0] data;
    bit          expected_known;
    logic [31:0] expected;

    function new();
      command = 0;
      tag = '0;
      address = '0;
      write = 1'b0;
      data = '0;
      expected_known = 1'b0;
      expected = '0;
    endfunction
  endclass

  // what an accepted command did, kept for the uncertainty at an lclk reset
  class qlm_command_record;
    longint            serial;
    longint            accepted;
    command_kind_e     kind;
    qlm_element        element;
    bit                release_valid;
    logic [19:0]       release_pointer;
    bit                freed_sentinel;
    logic [19:0]       sentinel_pointer;
    bit                rejected;
    qlm_config_command config_command;

    function new();
      serial = 0;
      accepted = 0;
      kind = KIND_NOP;
      element = null;
      release_valid = 1'b0;
      release_pointer = '0;
      freed_sentinel = 1'b0;
      sentinel_pointer = '0;
      rejected = 1'b0;
      config_command = null;
    endfunction
  endclass

  class qlm_model;

    // pointer ownership
    byte unsigned pointer_state [];
    bit           granted_since_reset [];
    longint       held_since [logic [19:0]];
    qlm_element   element_of [logic [19:0]];
    longint       state_count [POINTER_STATES];

    // queues
    qlm_element elements [QUEUE_COUNT][$];
    qlm_element element_by_descriptor [logic [43:0]];
    bit         has_sentinel [QUEUE_COUNT];
    logic [19:0] sentinel [QUEUE_COUNT];
    int         aged_count [QUEUE_COUNT];
    bit         has_last_popped [QUEUE_COUNT];
    logic [19:0] last_popped [QUEUE_COUNT];
    qlm_element recent_appends [$];

    // dequeue requests
    qlm_request queue_requests [QUEUE_COUNT][$];
    qlm_request outstanding [$];
    longint     request_serial;

    // configuration
    qlm_config_command config_pending [$];
    logic [31:0]       config_result [logic [19:0]];
    bit                config_before_reset [logic [19:0]];
    int                invalid_commands;
    int                rejected_appends;
    bit                invalid_uncertain;
    bit                rejected_uncertain;

    // commands since the last reset of either side
    longint            command_serial;
    qlm_command_record recent_commands [$];

    // the last commands before the last lclk reset
    qlm_command_record reset_commands [$];
    longint            reset_cycle;

    // never-used pointers are granted in ascending order from NEXT_UNUSED
    longint fresh_next;
    longint fresh_jump_from;
    longint fresh_jump_to;
    bit     fresh_jump_pending;
    int     fresh_jump_allowed;
    bit     recovered_fresh [logic [19:0]];

    // learned once: pointers that sit in the grant path when the ports are idle
    int grant_path;
    int trace_queue = -1;

    // Misses of the ordering and reset rules in a directed case, kept for the case's own judgement so that
    // one run shows every case. The model's state stays that of the block's returns.
    bit    keep_misses;
    string misses [$];

    // figures seen by the scoreboard
    longint returns_element;
    longint returns_empty;
    longint returns_config;
    longint returns_corrected;
    longint returns_uncorrectable;
    longint appends_accepted;
    longint elements_lost;
    longint lclk_resets;
    longint mclk_resets;
    longint last_accept_cycle;
    longint last_latency;
    int     last_return_queue;
    int     last_return_status;

    function new();
      pointer_state = new[POINTER_COUNT];
      granted_since_reset = new[POINTER_COUNT];
      grant_path = -1;
      request_serial = 0;
      command_serial = 0;
      returns_element = 0;
      returns_empty = 0;
      returns_config = 0;
      returns_corrected = 0;
      returns_uncorrectable = 0;
      appends_accepted = 0;
      elements_lost = 0;
      lclk_resets = 0;
      mclk_resets = 0;
      last_accept_cycle = 0;
      last_latency = 0;
      last_return_queue = 0;
      last_return_status = 0;
      keep_misses = 1'b0;
      mclk_reset();
      mclk_resets = 0;
    endfunction

    // ownership bookkeeping

    function void set_state(logic [19:0] pointer, pointer_state_e state);
      state_count[pointer_state[pointer]]--;
      pointer_state[pointer] = state;
      state_count[state]++;
    endfunction

    function pointer_state_e state_of(logic [19:0] pointer);
      return pointer_state_e'(pointer_state[pointer]);
    endfunction

    function string state_name(logic [19:0] pointer);
      return state_of(pointer).name();
    endfunction

    // an mclk reset empties every queue and frees every pointer; the packet processor drops its grants
    function void mclk_reset();
      foreach (pointer_state[i]) pointer_state[i] = POINTER_FREE;
      foreach (granted_since_reset[i]) granted_since_reset[i] = 1'b0;
      foreach (state_count[i]) state_count[i] = 0;
      state_count[POINTER_FREE] = POINTER_COUNT;
      held_since.delete();
      element_of.delete();
      element_by_descriptor.delete();
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        elements[q].delete();
        queue_requests[q].delete();
        has_sentinel[q] = 1'b0;
        sentinel[q] = '0;
        aged_count[q] = 0;
        has_last_popped[q] = 1'b0;
        last_popped[q] = '0;
      end
      recent_appends.delete();
      outstanding.delete();
      config_pending.delete();
      config_before_reset.delete();
      recent_commands.delete();
      reset_commands.delete();
      reset_cycle = 0;
      invalid_commands = 0;
      rejected_appends = 0;
      invalid_uncertain = 1'b0;
      rejected_uncertain = 1'b0;
      fresh_next = 0;
      fresh_jump_pending = 1'b0;
      fresh_jump_from = 0;
      fresh_jump_to = 0;
      fresh_jump_allowed = 0;
      recovered_fresh.delete();
      mclk_resets++;
    endfunction

    // appends become visible to requests accepted 8 lclk cycles later
    function void tick(longint cycle);
      while (recent_appends.size() > 0 && recent_appends[0].accepted + APPEND_VISIBLE_LCLK <= cycle) begin
        qlm_element element = recent_appends.pop_front();
        if (!element.removed && !element.uncertain) begin
          element.aged = 1'b1;
          aged_count[element.queue]++;
        end
      end
    endfunction

    function bit seen_by(qlm_element element, qlm_request entry);
      return !element.uncertain && element.accepted + APPEND_VISIBLE_LCLK <= entry.accepted;
    endfunction

    function int available(int queue);
      return aged_count[queue] - queue_requests[queue].size();
    endfunction

    function int length(int queue);
      return elements[queue].size();
    endfunction

    function int pending(int queue);
      return queue_requests[queue].size();
    endfunction

    function int uncertain_pointers();
      int count = int'(state_count[POINTER_UNCERTAIN]);
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        foreach (elements[q][i]) begin
          if (elements[q][i].uncertain) begin
            count++;
            break;
          end
        end
      end
      return count;
    endfunction

    function bit idle();
      return outstanding.size() == 0 && config_pending.size() == 0;
    endfunction

    function string miss(string message);
      if (!keep_misses) return message;
      misses.push_back(message);
      return "";
    endfunction

    function bit only_uncertain(int queue);
      foreach (elements[queue][i]) if (!elements[queue][i].uncertain) return 1'b0;
      return 1'b1;
    endfunction

    function void forget_element(qlm_element element);
      element.removed = 1'b1;
      if (element.aged) aged_count[element.queue]--;
      element.aged = 1'b0;
      if (element_by_descriptor.exists(element.descriptor) && element_by_descriptor[element.descriptor] == element)
        element_by_descriptor.delete(element.descriptor);
      if (element_of.exists(element.pointer) && element_of[element.pointer] == element)
        element_of.delete(element.pointer);
    endfunction

    function void remove_element(qlm_element element);
      int q = element.queue;
      for (int i = 0; i < elements[q].size(); i++) begin
        if (elements[q][i] == element) begin
          elements[q].delete(i);
          break;
        end
      end
      forget_element(element);
    endfunction

    // grant port

    function string grant(logic [19:0] pointer, longint cycle);
      string message = "";
      pointer_state_e state = state_of(pointer);
      case (state)
        POINTER_FREE: ;
        POINTER_UNCERTAIN: begin
          if (element_of.exists(pointer)) begin
            qlm_element element = element_of[pointer];
            if (!element.uncertain)
              return $sformatf("grant of pointer %0d, an element of queue %0d", pointer, element.queue);
            remove_element(element);
            elements_lost++;
          end
        end
        POINTER_QUEUED: begin
          // the block may free a popped pointer before its return reaches the scheduler
          qlm_element element;
          int position = -1;
          if (!element_of.exists(pointer)) return $sformatf("grant of queued pointer %0d with no element", pointer);
          element = element_of[pointer];
          for (int i = 0; i < elements[element.queue].size(); i++) begin
            if (elements[element.queue][i] == element) begin
              position = i;
              break;
            end
          end
          if (position < 0 || position >= queue_requests[element.queue].size())
            return $sformatf("grant of pointer %0d, element %0d of queue %0d (length %0d) with %0d requests outstanding",
                             pointer, position, element.queue, elements[element.queue].size(),
                             queue_requests[element.queue].size());
          element.regranted = 1'b1;
          element_of.delete(pointer);
        end
        POINTER_SENTINEL: begin
          int q = -1;
          for (int i = 0; i < QUEUE_COUNT; i++) begin
            if (has_sentinel[i] && sentinel[i] == pointer) q = i;
          end
          return $sformatf("grant of pointer %0d, the sentinel of empty queue %0d", pointer, q);
        end
        default: return $sformatf("grant of pointer %0d, which is %s", pointer, state.name());
      endcase

      if (!granted_since_reset[pointer]) begin
        message = check_fresh(pointer);
        granted_since_reset[pointer] = 1'b1;
      end
      set_state(pointer, POINTER_HELD);
      held_since[pointer] = cycle;
      return message;
    endfunction

    function string check_fresh(logic [19:0] pointer);
      if (recovered_fresh.exists(pointer)) begin
        recovered_fresh.delete(pointer);
        return "";
      end
      if (longint'(pointer) == fresh_next) begin
        fresh_next++;
        if (fresh_jump_pending && fresh_next == fresh_jump_from) begin
          fresh_next = fresh_jump_to;
          fresh_jump_pending = 1'b0;
        end
        return "";
      end
      if (longint'(pointer) > fresh_next && longint'(pointer) - fresh_next <= fresh_jump_allowed) begin
        for (longint p = fresh_next; p < longint'(pointer); p++) recovered_fresh[p[19:0]] = 1'b1;
        fresh_next = longint'(pointer) + 1;
        fresh_jump_allowed = 0;
        return "";
      end
      return $sformatf("never-used pointer %0d granted out of order, %0d expected", pointer, fresh_next);
    endfunction

    // NEXT_UNUSED was raised from from_value to to_value at idle
    function void skip_unused(longint from_value, longint to_value);
      if (to_value <= from_value) return;
      for (longint p = from_value; p < to_value && p < POINTER_COUNT; p++) begin
        if (state_of(p[19:0]) == POINTER_FREE && !granted_since_reset[p[19:0]]) set_state(p[19:0], POINTER_SKIPPED);
      end
      if (fresh_next >= from_value) fresh_next = to_value;
      else begin
        fresh_jump_pending = 1'b1;
        fresh_jump_from = from_value;
        fresh_jump_to = to_value;
      end
    endfunction

    // a grant that the packet processor kept across an lclk reset is lost to the block and can be used again
    function string reclaim(logic [19:0] pointer, longint cycle);
      if (state_of(pointer) != POINTER_LOST) return $sformatf("reclaim of pointer %0d, which is %s", pointer, state_name(pointer));
      set_state(pointer, POINTER_HELD);
      held_since[pointer] = cycle;
      return "";
    endfunction

    // enqueue port

    function string give_back(logic [19:0] pointer, string what);
      if (state_of(pointer) != POINTER_HELD)
        return $sformatf("testbench %s pointer %0d, which is %s", what, pointer, state_name(pointer));
      held_since.delete(pointer);
      return "";
    endfunction

    function string command(logic [95:0] raw, longint cycle, output longint serial);
      command_t fields = raw;
      qlm_command_record record = new();
      string message;
      serial = command_serial++;
      record.serial = serial;
      record.accepted = cycle;
      last_accept_cycle = cycle;
      recent_commands.push_back(record);
      if (recent_commands.size() > 64) void'(recent_commands.pop_front());

      if (!command_is_valid(raw)) begin
        record.kind = KIND_INVALID;
        invalid_commands = saturate(invalid_commands + 1);
        if (fields.release_valid && state_of(fields.release_pointer) == POINTER_HELD) begin
          void'(give_back(fields.release_pointer, "dropped"));
          set_state(fields.release_pointer, POINTER_LOST);
        end
        return "";
      end

      if (fields.release_valid) begin
        message = give_back(fields.release_pointer, "released");
        if (message != "") return message;
        set_state(fields.release_pointer, POINTER_FREE);
        record.release_valid = 1'b1;
        record.release_pointer = fields.release_pointer;
      end

      if (fields.queue == CONFIG_QUEUE) begin
        if (fields.opcode == OPCODE_CONFIG_NOP) begin
          record.kind = KIND_NOP;
          return "";
        end
        record.kind = KIND_CONFIG;
        record.config_command = config_command(fields, serial);
        return "";
      end

      if (fields.opcode == OPCODE_RELEASE) begin
        record.kind = KIND_RELEASE;
        return "";
      end

      record.kind = KIND_APPEND;
      return append(fields, cycle, serial, record);
    endfunction

    function string append(command_t fields, longint cycle, longint serial, qlm_command_record record);
      int q = fields.queue;
      qlm_element element;
      string message = give_back(fields.pointer, "appended");
      if (message != "") return message;
      if (element_by_descriptor.exists(fields.descriptor))
        return $sformatf("testbench reused descriptor %h", fields.descriptor);

      if (elements[q].size() >= QUEUE_LIMIT) begin
        if (queue_requests[q].size() != 0)
          return $sformatf("testbench appended to full queue %0d with requests outstanding", q);
        record.rejected = 1'b1;
        rejected_appends = saturate(rejected_appends + 1);
        set_state(fields.pointer, POINTER_FREE);
        return "";
      end

      if (elements[q].size() == 0 && has_sentinel[q]) begin
        has_sentinel[q] = 1'b0;
        if (state_of(sentinel[q]) == POINTER_SENTINEL) begin
          set_state(sentinel[q], POINTER_FREE);
          record.freed_sentinel = 1'b1;
          record.sentinel_pointer = sentinel[q];
        end
      end

      element = new();
      element.queue = q;
      element.pointer = fields.pointer;
      element.descriptor = fields.descriptor;
      element.accepted = cycle;
      element.command = serial;
      elements[q].push_back(element);
      if (q == trace_queue) $display("model: cycle %0d append queue %0d pointer %0d, length %0d", cycle, q, fields.pointer, elements[q].size());
      element_of[fields.pointer] = element;
      element_by_descriptor[fields.descriptor] = element;
      recent_appends.push_back(element);
      set_state(fields.pointer, POINTER_QUEUED);
      record.element = element;
      appends_accepted++;
      return "";
    endfunction

    function qlm_config_command config_command(command_t fields, longint serial);
      qlm_config_command entry = new();
      int address = fields.descriptor[43:32];
      entry.command = serial;
      entry.tag = fields.pointer;
      entry.address = fields.descriptor[43:32];
      entry.write = fields.opcode == OPCODE_CONFIG_WRITE;
      entry.data = fields.descriptor[31:0];
      entry.expected_known = 1'b0;
      entry.expected = '0;
      if (entry.write) begin
        entry.expected_known = 1'b1;
        entry.expected = entry.data;
        if (address == REG_INVALID_COMMANDS) begin
          invalid_commands = 0;
          invalid_uncertain = 1'b0;
        end
        if (address == REG_REJECTED_APPENDS) begin
          rejected_appends = 0;
          rejected_uncertain = 1'b0;
        end
      end else begin
        case (address)
          REG_IDENT: begin
            entry.expected_known = 1'b1;
            entry.expected = IDENT_VALUE;
          end
          REG_INVALID_COMMANDS: begin
            entry.expected_known = !invalid_uncertain;
            entry.expected = invalid_commands;
          end
          REG_REJECTED_APPENDS: begin
            entry.expected_known = !rejected_uncertain;
            entry.expected = rejected_appends;
          end
          REG_FREE_COUNT, REG_NEXT_UNUSED, REG_CORRECTED_ERRORS, REG_UNCORRECTABLE_ERRORS,
          REG_DISCARDED_RETURNS, REG_DISCARDED_COMMANDS, REG_RECOVERED_GRANTS: ;
          default: begin
            entry.expected_known = 1'b1;
            entry.expected = 0;
          end
        endcase
      end
      config_pending.push_back(entry);
      return entry;
    endfunction

    // dequeue request port

    function string request(int queue, longint cycle);
      qlm_request entry = new();
      entry.serial = request_serial++;
      entry.queue = queue;
      entry.accepted = cycle;
      entry.overtaken = 0;
      last_accept_cycle = cycle;
      queue_requests[queue].push_back(entry);
      outstanding.push_back(entry);
      if (queue == trace_queue) $display("model: cycle %0d request %0d queue %0d", cycle, entry.serial, queue);
      return "";
    endfunction

    // dequeue return port

    function string dequeue_return(logic [83:0] raw, longint cycle, output int kind);
      return_t fields = raw;
      int q = fields.queue;
      qlm_request entry;
      string message;
      kind = 0;

      if (fields.status == STATUS_READ || fields.status == STATUS_WRITE) begin
        kind = 2;
        return config_response(fields);
      end
      if (fields.status > STATUS_EMPTY) return $sformatf("return with status %0d", fields.status);
      if (queue_requests[q].size() == 0)
        return $sformatf("return for queue %0d (status %0d, pointer %0d) with no request outstanding",
                         q, fields.status, fields.pointer);

      entry = queue_requests[q].pop_front();
      if (q == trace_queue) $display("model: cycle %0d return for request %0d queue %0d status %0d pointer %0d length %0d", cycle, entry.serial, q, fields.status, fields.pointer, fields.length);
      last_latency = cycle - entry.accepted;
      last_return_queue = q;
      last_return_status = fields.status;
      foreach (outstanding[i]) begin
        if (outstanding[i] == entry) begin
          outstanding.delete(i);
          break;
        end
      end
      foreach (outstanding[i]) begin
        if (outstanding[i].serial < entry.serial) begin
          outstanding[i].overtaken++;
          if (outstanding[i].overtaken > OVERTAKE_LIMIT) begin
            string waiting = "";
            foreach (outstanding[j]) waiting = {waiting, $sformatf(" %0d:%0d", outstanding[j].serial, outstanding[j].queue)};
            return $sformatf("request %0d for queue %0d overtaken by %0d later requests (return for request %0d; outstanding%s)",
                             outstanding[i].serial, outstanding[i].queue, outstanding[i].overtaken, entry.serial, waiting);
          end
        end
      end

      if (fields.status == STATUS_EMPTY) begin
        kind = 1;
        returns_empty++;
        return empty_return(fields, entry, cycle);
      end
      returns_element++;
      return element_return(fields, entry, cycle);
    endfunction

    function int clamp_length(int value);
      return value > 255 ? 255 : value;
    endfunction

    function string empty_return(return_t fields, qlm_request entry, longint cycle);
      int q = fields.queue;
      int high = 0;
      if (fields.pointer != 0 || fields.descriptor != 0)
        return $sformatf("empty return for queue %0d with pointer %0d descriptor %h", q, fields.pointer, fields.descriptor);
      for (int i = 0; i < elements[q].size(); i++) begin
        qlm_element element = elements[q][i];
        if (seen_by(element, entry))
          return miss($sformatf("empty return for queue %0d, whose element %0d (pointer %0d) was appended %0d cycles before the request",
                                q, i, element.pointer, entry.accepted - element.accepted));
      end
      // uncertain elements that the request should have seen are gone
      for (int i = 0; i < elements[q].size(); i++) begin
        qlm_element element = elements[q][i];
        if (element.uncertain && element.accepted + APPEND_VISIBLE_LCLK <= entry.accepted) begin
          elements[q].delete(i);
          forget_element(element);
          elements_lost++;
          i--;
        end
      end
      high = clamp_length(elements[q].size());
      if (fields.length > high)
        return $sformatf("empty return for queue %0d with length %0d, at most %0d possible", q, fields.length, high);
      return "";
    endfunction

    function string element_return(return_t fields, qlm_request entry, longint cycle);
      int q = fields.queue;
      int match = -1;
      qlm_element element;
      logic [19:0] expected_pointer;
      logic [43:0] expected_descriptor;
      int low = 0;
      int high = 0;

      for (int i = 0; i < elements[q].size(); i++) begin
        qlm_element candidate = elements[q][i];
        logic [63:0] seen = {candidate.pointer, candidate.descriptor};
        if (candidate.error_kind == 2) seen = seen ^ candidate.error_mask;
        if (seen == {fields.pointer, fields.descriptor}) begin
          match = i;
          break;
        end
        if (!candidate.uncertain) break;
      end

      if (match < 0) begin
        if (elements[q].size() == 0)
          return $sformatf("queue %0d returned pointer %0d descriptor %h (status %0d) but holds no element",
                           q, fields.pointer, fields.descriptor, fields.status);
        element = elements[q][0];
        if (element_by_descriptor.exists(fields.descriptor))
          return $sformatf("queue %0d returned pointer %0d descriptor %h out of order: expected pointer %0d descriptor %h",
                           q, fields.pointer, fields.descriptor, element.pointer, element.descriptor);
        return $sformatf("queue %0d returned pointer %0d descriptor %h (status %0d): expected pointer %0d descriptor %h",
                         q, fields.pointer, fields.descriptor, fields.status, element.pointer, element.descriptor);
      end

      // uncertain elements skipped over were discarded or consumed at an lclk reset
      for (int i = 0; i < match; i++) begin
        qlm_element skipped = elements[q].pop_front();
        forget_element(skipped);
        elements_lost++;
      end
      element = elements[q].pop_front();
      forget_element(element);

      if (element.error_kind == 0 && fields.status != STATUS_ELEMENT)
        return $sformatf("queue %0d pointer %0d returned with status %0d, its entry had no error", q, fields.pointer, fields.status);
      if (element.error_kind == 1 && fields.status != STATUS_CORRECTED)
        return $sformatf("queue %0d pointer %0d returned with status %0d, its entry had a single-bit error", q, fields.pointer, fields.status);
      if (element.error_kind == 2 && fields.status != STATUS_UNCORRECTABLE)
        return $sformatf("queue %0d pointer %0d returned with status %0d, its entry had a double-bit error", q, fields.pointer, fields.status);
      if (fields.status == STATUS_CORRECTED) returns_corrected++;
      if (fields.status == STATUS_UNCORRECTABLE) returns_uncorrectable++;

      // The popped pointer is freed, or stays as the sentinel of a queue left empty. With only uncertain
      // elements behind it, the block holds it as the sentinel if those are gone.
      has_last_popped[q] = 1'b1;
      last_popped[q] = element.pointer;
      if (element.uncertain) begin
        if (state_of(element.pointer) == POINTER_UNCERTAIN) set_state(element.pointer, POINTER_QUEUED);
      end
      if (!element.regranted && state_of(element.pointer) == POINTER_QUEUED) begin
        if (elements[q].size() == 0) begin
          set_state(element.pointer, POINTER_SENTINEL);
          has_sentinel[q] = 1'b1;
          sentinel[q] = element.pointer;
        end else if (only_uncertain(q)) begin
          set_state(element.pointer, POINTER_UNCERTAIN);
        end else begin
          set_state(element.pointer, POINTER_FREE);
        end
      end else if (elements[q].size() == 0) begin
        has_sentinel[q] = 1'b1;
        sentinel[q] = element.pointer;
      end

      // length left: appends seen by the request at the least, every append so far at the most
      foreach (elements[q][i]) begin
        if (elements[q][i].uncertain) begin
          high++;
          continue;
        end
        high++;
        if (seen_by(elements[q][i], entry)) low++;
      end
      // with 64 or more possibly waiting in QDR the field reads 255, or less while a borrow waits to be folded
      low = clamp_length(low);
      high = clamp_length(high);
      if (high >= 64) begin
        if (fields.length == 255) return "";
        if (fields.length > high || (fields.length == 0 && low > 0))
          return $sformatf("queue %0d pointer %0d returned with length %0d, expected 1 to %0d or 255", q, fields.pointer,
                           fields.length, high);
        return "";
      end
      if (fields.length < low)
        return miss($sformatf("queue %0d pointer %0d returned with length %0d, expected %0d to %0d", q, fields.pointer,
                              fields.length, low, high));
      if (fields.length > high)
        return $sformatf("queue %0d pointer %0d returned with length %0d, expected %0d to %0d", q, fields.pointer,
                         fields.length, low, high);
      return "";
    endfunction

    function string config_response(return_t fields);
      qlm_config_command entry;
      logic [31:0] data = fields.descriptor[31:0];
      returns_config++;
      if (fields.queue != 0 || fields.length != 0)
        return $sformatf("configuration response with queue %0d length %0d", fields.queue, fields.length);
      if (config_before_reset.exists(fields.pointer))
        return miss($sformatf("configuration response (status %0d tag %0d address %h) to a command accepted before the last lrst_n",
                              fields.status, fields.pointer, fields.descriptor[43:32]));
      if (config_pending.size() == 0)
        return $sformatf("configuration response (status %0d tag %0d address %h) with no command outstanding",
                         fields.status, fields.pointer, fields.descriptor[43:32]);
      entry = config_pending.pop_front();
      if (!config_matches(entry, fields))
        return $sformatf("configuration response status %0d tag %0d address %h: expected status %0d tag %0d address %h",
                         fields.status, fields.pointer, fields.descriptor[43:32], entry.write ? STATUS_WRITE : STATUS_READ,
                         entry.tag, entry.address);
      if (entry.expected_known && data != entry.expected)
        return $sformatf("configuration %s of address %h returned %h, expected %h", entry.write ? "write" : "read",
                         entry.address, data, entry.expected);
      if (!entry.write && entry.address inside {REG_INVALID_COMMANDS, REG_REJECTED_APPENDS, REG_CORRECTED_ERRORS,
                                                REG_UNCORRECTABLE_ERRORS, REG_DISCARDED_RETURNS, REG_DISCARDED_COMMANDS,
                                                REG_RECOVERED_GRANTS} && data[31:16] != 0)
        return $sformatf("counter at address %h reads %h, wider than 16 bits", entry.address, data);
      if (!entry.write && entry.address inside {REG_FREE_COUNT, REG_NEXT_UNUSED} && data > POINTER_COUNT)
        return $sformatf("register at address %h reads %h, above 2^20", entry.address, data);
      config_result[entry.tag] = data;
      return "";
    endfunction

    function bit config_matches(qlm_config_command entry, return_t fields);
      return fields.status == (entry.write ? STATUS_WRITE : STATUS_READ) && fields.pointer == entry.tag &&
             fields.descriptor[43:32] == entry.address;
    endfunction

    // an lclk reset: the last commands, the outstanding requests and the newest grants become uncertain.
    // recent lists grants whose read may not have crossed to mclk, which the block may recover.
    function void lclk_reset(longint cycle, bit recent [logic [19:0]]);
      logic [19:0] held [$];
      int first;
      lclk_resets++;

      foreach (held_since[pointer]) held.push_back(pointer);
      foreach (held[i]) begin
        if (cycle - held_since[held[i]] < RESET_UNCERTAIN_GRANT_LCLK || recent.exists(held[i]))
          set_state(held[i], POINTER_UNCERTAIN);
        else
          set_state(held[i], POINTER_LOST);
      end
      held_since.delete();

      first = recent_commands.size() - RESET_UNCERTAIN_COMMANDS;
      if (first < 0) first = 0;
      reset_commands.delete();
      reset_cycle = cycle;
      for (int i = first; i < recent_commands.size(); i++) begin
        make_uncertain(recent_commands[i]);
        reset_commands.push_back(recent_commands[i]);
      end
      recent_commands.delete();

      // each outstanding request may remove the first element not already made uncertain by an earlier reset
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        int consumed = queue_requests[q].size();
        for (int i = 0; i < elements[q].size() && consumed > 0; i++) begin
          if (elements[q][i].uncertain) continue;
          uncertain_element(elements[q][i]);
          consumed--;
        end
        if (queue_requests[q].size() > 0 && has_sentinel[q] && state_of(sentinel[q]) == POINTER_SENTINEL)
          set_state(sentinel[q], POINTER_UNCERTAIN);
        queue_requests[q].delete();
      end
      outstanding.delete();
      foreach (config_pending[i]) config_before_reset[config_pending[i].tag] = 1'b1;
      config_pending.delete();
      fresh_jump_allowed = RESET_RECOVERED_FRESH;
    endfunction

    function void uncertain_element(qlm_element element);
      if (element.uncertain) return;
      element.uncertain = 1'b1;
      if (element.aged) aged_count[element.queue]--;
      element.aged = 1'b0;
      if (state_of(element.pointer) == POINTER_QUEUED) set_state(element.pointer, POINTER_UNCERTAIN);
    endfunction

    function void make_uncertain(qlm_command_record record);
      case (record.kind)
        KIND_APPEND: begin
          if (record.rejected) begin
            rejected_uncertain = 1'b1;
          end else if (!record.element.removed) begin
            // with the append gone, the pointer popped last stays as the queue's sentinel
            int q = record.element.queue;
            bit first = 1'b1;
            foreach (elements[q][i]) begin
              if (elements[q][i] == record.element) break;
              if (!elements[q][i].uncertain) first = 1'b0;
            end
            if (first && has_last_popped[q] && state_of(last_popped[q]) == POINTER_FREE)
              set_state(last_popped[q], POINTER_UNCERTAIN);
            uncertain_element(record.element);
            if (record.freed_sentinel && state_of(record.sentinel_pointer) == POINTER_FREE)
              set_state(record.sentinel_pointer, POINTER_UNCERTAIN);
          end
        end
        KIND_INVALID: invalid_uncertain = 1'b1;
        default: ;
      endcase
      if (record.release_valid && state_of(record.release_pointer) == POINTER_FREE)
        set_state(record.release_pointer, POINTER_UNCERTAIN);
    endfunction

    // commands known to be discarded at the last lclk reset, from the count that DISCARDED_COMMANDS gained.
    // The discarded commands are the newest, and any left uncounted are the newest of those, accepted less
    // than five mclk cycles before the reset. So the newest count are discarded, as many older ones as were
    // accepted in that window may have been, and the rest were executed.
    function void resolve_discarded(int count);
      int executed = reset_commands.size() - count;
      foreach (reset_commands[i]) if (reset_cycle - reset_commands[i].accepted < RESET_UNCOUNTED_LCLK) executed--;
      for (int i = 0; i < reset_commands.size(); i++) begin
        qlm_command_record record = reset_commands[i];
        bit discarded = i >= reset_commands.size() - count;
        if (!discarded && i >= executed) continue;
        if (record.kind == KIND_APPEND && !record.rejected && record.element != null) begin
          if (discarded) begin
            if (!record.element.removed) remove_element(record.element);
            if (state_of(record.element.pointer) == POINTER_UNCERTAIN) set_state(record.element.pointer, POINTER_LOST);
          end
        end
        if (record.release_valid && state_of(record.release_pointer) == POINTER_UNCERTAIN)
          set_state(record.release_pointer, discarded ? POINTER_LOST : POINTER_FREE);
      end
    endfunction

    // error injection seen by the QDR model at the write of an element's entry
    function void mark_error(logic [43:0] descriptor, int kind, logic [63:0] mask);
      if (!element_by_descriptor.exists(descriptor)) return;
      element_by_descriptor[descriptor].error_kind = kind;
      element_by_descriptor[descriptor].error_mask = mask;
    endfunction

    // pointer conservation with the ports idle
    function string check_conservation(longint free_count, longint next_unused, output string summary);
      longint free_model = state_count[POINTER_FREE];
      longint uncertain = uncertain_pointers();
      longint queued = 0;
      longint low;
      longint high;
      longint next_low;
      longint next_high;
      longint in_path;
      for (int q = 0; q < QUEUE_COUNT; q++) queued += elements[q].size();
      if (grant_path < 0) begin
        grant_path = int'(free_model - free_count);
        if (grant_path < 1 || grant_path > GRANT_PATH_LIMIT || uncertain != 0) begin
          summary = "";
          return $sformatf("first conservation check: FREE_COUNT %0d against %0d free, grant path of %0d pointers",
                           free_count, free_model, free_model - free_count);
        end
      end
      in_path = free_model < grant_path ? free_model : grant_path;
      low = free_model - grant_path;
      if (low < 0) low = 0;
      high = free_model - in_path + uncertain;
      summary = $sformatf("FREE_COUNT %0d, model: free %0d held %0d queued %0d (%0d elements) sentinels %0d lost %0d skipped %0d uncertain %0d grant path %0d",
                          free_count, free_model, state_count[POINTER_HELD], state_count[POINTER_QUEUED], queued,
                          state_count[POINTER_SENTINEL], state_count[POINTER_LOST], state_count[POINTER_SKIPPED],
                          uncertain, grant_path);
      if (free_count < low || free_count > high)
        return $sformatf("pointer conservation: FREE_COUNT %0d, expected %0d to %0d (%s)", free_count, low, high, summary);
      next_low = fresh_jump_pending ? fresh_jump_to : fresh_next;
      next_high = next_low + grant_path + (fresh_jump_allowed > 0 ? fresh_jump_allowed : 0);
      if (next_high > POINTER_COUNT) next_high = POINTER_COUNT;
      if (next_low > POINTER_COUNT) next_low = POINTER_COUNT;
      if (next_unused < next_low || next_unused > next_high)
        return $sformatf("NEXT_UNUSED %0d, expected %0d to %0d", next_unused, next_low, next_high);
      return "";
    endfunction

  endclass

endpackage
