// Simulation model of the 256 x 32 two-port SRAM macro with its BIST pin set
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  /* verilator lint_off UNUSEDSIGNAL */
  input         A_DLY,
  /* verilator lint_on UNUSEDSIGNAL */
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  /* verilator lint_off UNUSEDSIGNAL */
  input         B_DLY,
  /* verilator lint_on UNUSEDSIGNAL */
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  localparam integer WIDTH = 32;
  localparam integer MOST_FAULTS = 8;

  // Clock to output at the slow corner. A register that samples DOUT before
  // the next rising edge, for example on a falling edge, still sees the
  // previous word.
  localparam real ACCESS_NS = 5.3;

  reg [31:0] mem [0:255];
  reg [31:0] a_out;
  reg [31:0] b_out;

  // Pin set selection
  wire        a_clk  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        a_men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        a_wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        a_ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [7:0]  a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0] a_bm   = A_BIST_EN ? A_BIST_BM   : A_BM;

  wire        b_clk  = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  wire        b_men  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire        b_wen  = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  wire        b_ren  = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire [7:0]  b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_din  = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  wire [31:0] b_bm   = B_BIST_EN ? B_BIST_BM   : B_BM;

  // ---------------------------------------------------------------------------
  // Fault injection
  //
  // +sram_fault=SPEC[,SPEC...] with SPEC = MACRO:CLASS:X:Y:RUN. MACRO is a
  // substring of the instance path, compared with backslashes and spaces
  // removed and / read as ., so that it finds the macro in the RTL and in
  // flattened netlists alike. RUN n arms the fault in the n-th self-test
  // run, from its first operation until its enable falls, so a fault can be
  // given to one run. Test-mode periods are not counted. RUN 0 arms it always.
  //
  //   sa0, sa1      bit Y of word X stuck at 0 or 1
  //   tfrise        bit Y of word X cannot rise
  //   tffall        bit Y of word X cannot fall
  //   cfinv         a write that changes bit Y of word X inverts bit Y of word X + 1
  //   cfid          a write that changes bit Y of word X sets bit Y of word X + 1 to
  //                 the new value
  //   addr          address bit X of the decoder stuck at Y, so two words alias
  //   adout         A_DOUT bit X stuck at Y; port B reads correctly
  //   bdout         B_DOUT bit X stuck at Y; port A reads correctly
  localparam integer SA0 = 1, SA1 = 2, TF_RISE = 3, TF_FALL = 4, CF_INV = 5, CF_ID = 6, ADDR = 7, B_DOUT_BIT = 8, A_DOUT_BIT = 9;

  integer fault_count = 0;
  integer fault_class [0:MOST_FAULTS-1];
  integer fault_x [0:MOST_FAULTS-1];
  integer fault_y [0:MOST_FAULTS-1];
  integer fault_run [0:MOST_FAULTS-1];
  integer run_count = 0;
  localparam integer RUN_OPERATIONS = 10240;
  integer operations = 0;
  reg operated_before = 1'b0;
  realtime a_edge = -1.0, b_edge = -1.0;
  reg [1:0] a_quiet = 2'b11, b_quiet = 2'b11;
  // The rule is checked once the enable has been low at two edges: a random
  // start state before the reset may hold it high, and the reset clears it.
  reg [1:0] a_low = 2'b00, b_low = 2'b00;
  reg a_armed = 1'b0, b_armed = 1'b0;
  reg [1:0] a_after = 2'd0, b_after = 2'd0;
  reg a_enable_last = 1'bx, b_enable_last = 1'bx;
  reg a_period = 1'b0, b_period = 1'b0;
  reg a_ran = 1'b0, b_ran = 1'b0;
  string a_held [$];
  string b_held [$];

  function automatic string plain_path(input string path);
    string result;
    result = "";
    for (int i = 0; i < path.len(); i++)
      if (path[i] == "/") result = {result, "."};
      else if (path[i] != "\\" && path[i] != " ") result = {result, path.substr(i, i)};
    return result;
  endfunction

  function automatic bit holds(input string text, input string part);
    if (part.len() == 0 || part.len() > text.len()) return 1'b0;
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  // A key that starts with a chain instance names the chain and a macro in
  // it. The chain part and the macro part are looked for on their own, since
  // a flat netlist may put a prefix on the macro's part (u_u_matrix).
  function automatic bit names(input string path, input string key);
    int dot;
    dot = -1;
    if (key.len() > 7 && key.substr(0, 6) == "u_chain")
      for (int i = key.len() - 1; i > 0; i--) if (key[i] == ".") dot = i;
    if (dot > 0) return holds(path, {key.substr(0, dot)}) && holds(path, key.substr(dot + 1, key.len() - 1));
    return holds(path, key);
  endfunction

  function automatic integer class_code(input string name);
    case (name)
      "sa0":    return SA0;
      "sa1":    return SA1;
      "tfrise": return TF_RISE;
      "tffall": return TF_FALL;
      "cfinv":  return CF_INV;
      "cfid":   return CF_ID;
      "addr":   return ADDR;
      "adout":  return A_DOUT_BIT;
      "bdout":  return B_DOUT_BIT;
      default:  return 0;
    endcase
  endfunction

  task automatic add_fault(input string spec, input string own_path);
    string fields [0:4];
    integer field, code;
    field = 0;
    for (int i = 0; i < 5; i++) fields[i] = "";
    for (int i = 0; i < spec.len(); i++)
      if (spec[i] == ":" && field < 4) field++;
      else fields[field] = {fields[field], spec.substr(i, i)};
    if (field != 4) begin
      $error("%m: fault %s does not have five fields", spec);
      return;
    end
    if (!names(own_path, plain_path(fields[0]))) return;
    code = class_code(fields[1]);
    if (code == 0) begin
      $error("%m: unknown fault class in %s", spec);
      return;
    end
    if (fault_count == MOST_FAULTS) begin
      $error("%m: more than %0d faults", MOST_FAULTS);
      return;
    end
    fault_class[fault_count] = code;
    fault_x[fault_count] = fields[2].atoi();
    fault_y[fault_count] = fields[3].atoi();
    fault_run[fault_count] = fields[4].atoi();
    fault_count = fault_count + 1;
    $display("NOTE %s: fault %s %s %s, %s", own_path, fields[1], fields[2], fields[3],
             fields[4] == "0" ? "always armed" : {"armed in self-test run ", fields[4]});
  endtask

  task automatic add_faults(input string list, input string own_path);
    string spec;
    spec = "";
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (spec.len() > 0) add_fault(spec, own_path);
        spec = "";
      end else begin
        spec = {spec, list.substr(i, i)};
      end
  endtask

  // A run may also carry the list after a / in +test, and each test that it
  // names may have a file tests/cases/NAME.faults with one entry a line.
  initial begin : read_faults
    string list, own_path, name, line;
    integer fd, slash;
    own_path = plain_path($sformatf("%m"));
    own_path = own_path.substr(0, own_path.len() - 13);
    if ($value$plusargs("sram_fault=%s", list)) add_faults(list, own_path);
    if ($value$plusargs("test=%s", list)) begin
      slash = list.len();
      for (int i = list.len() - 1; i >= 0; i--) if (list[i] == "/") slash = i;
      if (slash < list.len()) add_faults(list.substr(slash + 1, list.len() - 1), own_path);
      name = "";
      for (int i = 0; i <= slash; i++)
        if (i == slash || list[i] == "+") begin
          fd = 0;
          if (name.len() > 0) fd = $fopen({"tests/cases/", name, ".faults"}, "r");
          if (fd != 0) begin
            while ($fgets(line, fd) > 0)
              if (line.len() > 1 && line[0] != "#") add_faults(line.substr(0, line.len() - 2), own_path);
            $fclose(fd);
          end
          name = "";
        end else begin
          name = {name, list.substr(i, i)};
        end
    end
  end

  function automatic bit operating();
    return (a_period && A_BIST_MEN === 1'b1) || (b_period && B_BIST_MEN === 1'b1);
  endfunction

  // run_count moves at a run's first operation, and that may be taken before
  // or after the access of the same edge, so an operation due at this edge
  // is counted here as well.
  function automatic integer run_number();
    if (!a_period) return 0;
    if (operations > 0) return run_count;
    if (operating()) return run_count + 1;
    return 0;
  endfunction

  function automatic bit armed(input integer f);
    return fault_run[f] == 0 || fault_run[f] == run_number();
  endfunction

  function automatic [7:0] decoded(input [7:0] address);
    decoded = address;
    for (int f = 0; f < fault_count; f++)
      if (fault_class[f] == ADDR && armed(f)) decoded[fault_x[f]] = fault_y[f][0];
  endfunction

  function automatic [WIDTH-1:0] cell_read(input [7:0] address);
    cell_read = mem[address];
    for (int f = 0; f < fault_count; f++)
      if (fault_x[f] == address && armed(f)) begin
        if (fault_class[f] == SA0) cell_read[fault_y[f]] = 1'b0;
        if (fault_class[f] == SA1) cell_read[fault_y[f]] = 1'b1;
      end
  endfunction

  task automatic cell_write(input [7:0] address, input [WIDTH-1:0] data);
    reg [WIDTH-1:0] old, value;
    integer bit_index;
    old = mem[address];
    value = data;
    for (int f = 0; f < fault_count; f++)
      if (fault_x[f] == address && armed(f)) begin
        bit_index = fault_y[f];
        case (fault_class[f])
          SA0: value[bit_index] = 1'b0;
          SA1: value[bit_index] = 1'b1;
          TF_RISE: if (value[bit_index] === 1'b1 && old[bit_index] !== 1'b1) value[bit_index] = 1'b0;
          TF_FALL: if (value[bit_index] === 1'b0 && old[bit_index] !== 1'b0) value[bit_index] = 1'b1;
          default: ;
        endcase
      end
    mem[address] = value;
    for (int f = 0; f < fault_count; f++)
      if (fault_x[f] == address && address != 8'hFF && armed(f)) begin
        bit_index = fault_y[f];
        if ((old[bit_index] === 1'b0 && value[bit_index] === 1'b1) || (old[bit_index] === 1'b1 && value[bit_index] === 1'b0)) begin
          if (fault_class[f] == CF_INV) mem[address + 8'd1][bit_index] = ~mem[address + 8'd1][bit_index];
          if (fault_class[f] == CF_ID) mem[address + 8'd1][bit_index] = value[bit_index];
        end
      end
  endtask

  // ---------------------------------------------------------------------------
  // Ports

  always @(posedge a_clk) begin : port_a
    reg [7:0] address;
    reg [WIDTH-1:0] merged;
    if (a_men === 1'b1) begin
      address = decoded(a_addr);
      merged = (cell_read(address) & ~a_bm) | (a_din & a_bm);
      if (a_wen === 1'b1) begin
        cell_write(address, merged);
        if (a_ren === 1'b1) a_out <= #(ACCESS_NS) merged;
      end else if (a_ren === 1'b1) begin
        a_out <= #(ACCESS_NS) cell_read(address);
      end
    end
  end

  always @(posedge b_clk) begin : port_b
    reg [7:0] address;
    reg [WIDTH-1:0] merged;
    if (b_men === 1'b1) begin
      address = decoded(b_addr);
      merged = (cell_read(address) & ~b_bm) | (b_din & b_bm);
      if (b_wen === 1'b1) begin
        cell_write(address, merged);
        if (b_ren === 1'b1) b_out <= #(ACCESS_NS) merged;
      end else if (b_ren === 1'b1) begin
        b_out <= #(ACCESS_NS) cell_read(address);
      end
    end
  end

  function automatic [WIDTH-1:0] b_pins(input [WIDTH-1:0] word);
    b_pins = word;
    for (int f = 0; f < fault_count; f++)
      if (fault_class[f] == B_DOUT_BIT && armed(f)) b_pins[fault_x[f]] = fault_y[f][0];
  endfunction

  function automatic [WIDTH-1:0] a_pins(input [WIDTH-1:0] word);
    a_pins = word;
    for (int f = 0; f < fault_count; f++)
      if (fault_class[f] == A_DOUT_BIT && armed(f)) a_pins[fault_x[f]] = fault_y[f][0];
  endfunction

  assign A_DOUT = a_pins(a_out);
  assign B_DOUT = b_pins(b_out);

  // ---------------------------------------------------------------------------
  // Pin rules of the kit
  //
  // No read, write or write-through is allowed in the cycle before and the
  // cycle after a BIST_EN change. Since the macro may take the change at
  // either edge next to it, MEN and BIST_MEN must both be low at four edges:
  // the one before the edge that changes the enable, that edge, and the two
  // after it. Only a change at a rising clock edge is checked. The enable also
  // changes with no edge when the core reset clears it asynchronously, and
  // those changes are left out.
  //
  // test_mode drives the enable too, and a tester may move it in the time step
  // of a clock edge, where it looks like a change from the enable register.
  // test_mode also holds BIST_MEN low, so an enable period that rises at an
  // edge is taken for a self-test run once either port's BIST_MEN is high at an
  // edge, and for test mode if it ends before that. The period's errors are
  // held until then and dropped with test mode. A run that performs no
  // operation at all looks exactly like test mode and is not flagged.
  //
  // BIST_WEN and BIST_REN must be low whenever BIST_MEN is, since the Liberty
  // charges every BIST clock edge by their state. The check is skipped in test
  // mode, where the stage's registers may hold scan data.
  //
  // While a port is used, its BIST clock and its functional clock must be one
  // net, so every rise and fall of one comes at the time of the other's.

  always @(posedge A_CLK) begin
    if (a_period && operating()) a_ran = 1'b1;
    if (a_after != 0) begin
      if (!(A_MEN === 1'b0 && A_BIST_MEN === 1'b0))
        a_held.push_back($sformatf("port A enabled at one of the two edges after A_BIST_EN changed (%0t)", $realtime));
      a_after = a_after - 1;
    end
    if ((A_BIST_EN === 1'b0 || a_period) && A_BIST_MEN === 1'b0 && (A_BIST_WEN !== 1'b0 || A_BIST_REN !== 1'b0))
      a_held.push_back($sformatf("A_BIST_WEN or A_BIST_REN high while A_BIST_MEN is low (%0t)", $realtime));
    if (a_ran || !a_period)
      while (a_held.size() > 0) $error("%m: %s", a_held.pop_front());
    a_edge = $realtime;
    a_quiet = {a_quiet[0], A_MEN === 1'b0 && A_BIST_MEN === 1'b0};
    a_low = {a_low[0], A_BIST_EN === 1'b0};
    if (a_low == 2'b11) a_armed = 1'b1;
  end

  always @(A_BIST_EN) begin
    if ($realtime == a_edge && a_enable_last === ~A_BIST_EN && (A_BIST_EN === 1'b0 || A_BIST_EN === 1'b1)) begin
      if (A_BIST_EN) begin
        a_period = 1'b1;
        a_ran = 1'b0;
        a_held.delete();
        if (a_quiet != 2'b11 && a_armed)
          a_held.push_back($sformatf("port A enabled at the edge that changed A_BIST_EN or at the edge before (%0t)", $realtime));
        a_after = a_armed ? 2'd2 : 2'd0;
        operations = 0;
        operated_before = 1'b0;
      end else if (a_ran) begin
        if (a_quiet != 2'b11 && a_armed)
          $error("%m: port A enabled at the edge that changed A_BIST_EN or at the edge before");
        a_after = a_armed ? 2'd2 : 2'd0;
        if (operations != RUN_OPERATIONS)
          $error("%m: self-test run ended after %0d operations, expected %0d", operations, RUN_OPERATIONS);
        a_period = 1'b0;
      end else begin
        a_after = 2'd0;
        a_period = 1'b0;
        a_held.delete();
      end
    end else begin
      if (a_period && !a_ran) a_after = 2'd0;
      a_period = 1'b0;
      a_held.delete();
    end
    a_ran = a_ran && a_period;
    a_enable_last = A_BIST_EN;
  end

  always @(posedge B_CLK) begin
    if (b_period && operating()) b_ran = 1'b1;
    if (b_after != 0) begin
      if (!(B_MEN === 1'b0 && B_BIST_MEN === 1'b0))
        b_held.push_back($sformatf("port B enabled at one of the two edges after B_BIST_EN changed (%0t)", $realtime));
      b_after = b_after - 1;
    end
    if ((B_BIST_EN === 1'b0 || b_period) && B_BIST_MEN === 1'b0 && (B_BIST_WEN !== 1'b0 || B_BIST_REN !== 1'b0))
      b_held.push_back($sformatf("B_BIST_WEN or B_BIST_REN high while B_BIST_MEN is low (%0t)", $realtime));
    if (b_ran || !b_period)
      while (b_held.size() > 0) $error("%m: %s", b_held.pop_front());
    b_edge = $realtime;
    b_quiet = {b_quiet[0], B_MEN === 1'b0 && B_BIST_MEN === 1'b0};
    b_low = {b_low[0], B_BIST_EN === 1'b0};
    if (b_low == 2'b11) b_armed = 1'b1;
  end

  always @(B_BIST_EN) begin
    if ($realtime == b_edge && b_enable_last === ~B_BIST_EN && (B_BIST_EN === 1'b0 || B_BIST_EN === 1'b1)) begin
      if (B_BIST_EN) begin
        b_period = 1'b1;
        b_ran = 1'b0;
        b_held.delete();
        if (b_quiet != 2'b11 && b_armed)
          b_held.push_back($sformatf("port B enabled at the edge that changed B_BIST_EN or at the edge before (%0t)", $realtime));
        b_after = b_armed ? 2'd2 : 2'd0;
      end else if (b_ran) begin
        if (b_quiet != 2'b11 && b_armed)
          $error("%m: port B enabled at the edge that changed B_BIST_EN or at the edge before");
        b_after = b_armed ? 2'd2 : 2'd0;
        b_period = 1'b0;
      end else begin
        b_after = 2'd0;
        b_period = 1'b0;
        b_held.delete();
      end
    end else begin
      if (b_period && !b_ran) b_after = 2'd0;
      b_period = 1'b0;
      b_held.delete();
    end
    b_ran = b_ran && b_period;
    b_enable_last = B_BIST_EN;
  end

  // March C- at the BIST pins
  //
  // Every run of the self-test is checked against the algorithm as the plan
  // gives it: one operation at every edge, port A with a solid and then a
  // checkerboard background, then port B the same way, each pass M0 to M5 on
  // 256 addresses, and the written data D or ~D of the background.

  localparam integer PASS_OPERATIONS = 2560;

  function automatic [WIDTH-1:0] background_word(input integer address, input bit checkerboard, input bit inverted);
    background_word = {WIDTH{1'b0}};
    if (checkerboard)
      for (int i = 0; i < WIDTH; i++) background_word[i] = (i + address) % 2 == 1;
    if (inverted) background_word = ~background_word;
  endfunction

  task automatic check_operation(input string port, input [7:0] address, input write, input read,
                                 input [WIDTH-1:0] data, input [WIDTH-1:0] mask, input integer index);
    integer step, expected;
    bit expect_write, inverted, checkerboard;
    checkerboard = index % 5120 >= PASS_OPERATIONS;
    step = index % PASS_OPERATIONS;
    expect_write = 1'b0;
    inverted = 1'b0;
    if (step < 256) begin
      expected = step;
      expect_write = 1'b1;
    end else if (step < 768) begin
      expected = (step - 256) / 2;
      expect_write = step % 2 == 1;
      inverted = 1'b1;
    end else if (step < 1280) begin
      expected = (step - 768) / 2;
      expect_write = step % 2 == 1;
    end else if (step < 1792) begin
      expected = 255 - (step - 1280) / 2;
      expect_write = step % 2 == 1;
      inverted = 1'b1;
    end else if (step < 2304) begin
      expected = 255 - (step - 1792) / 2;
      expect_write = step % 2 == 1;
    end else begin
      expected = step - 2304;
    end
    if (address !== expected[7:0] || write !== expect_write || read !== !expect_write || mask !== {WIDTH{1'b1}}
        || (expect_write && data !== background_word(expected, checkerboard, inverted)))
      $error("%m: self-test operation %0d on port %s is %s of %h at %0d, expected %s at %0d",
             index, port, write ? "a write" : "a read", data, address, expect_write ? "a write" : "a read", expected);
  endtask

  always @(posedge A_CLK) begin : march_sequence
    reg a_operation, b_operation;
    if (a_period) begin
      a_operation = A_BIST_MEN === 1'b1;
      b_operation = B_BIST_MEN === 1'b1 && b_period;
      if (a_operation || b_operation) begin
        if (a_operation && b_operation)
          $error("%m: both ports operate in one cycle of the self-test");
        else if (operations > 0 && !operated_before)
          $error("%m: self-test operation %0d follows a cycle with none", operations);
        else if (operations >= RUN_OPERATIONS)
          $error("%m: more than %0d self-test operations", RUN_OPERATIONS);
        else if ((operations < RUN_OPERATIONS / 2) != a_operation)
          $error("%m: self-test operation %0d on port %s", operations, a_operation ? "A" : "B");
        else if (a_operation)
          check_operation("A", A_BIST_ADDR, A_BIST_WEN, A_BIST_REN, A_BIST_DIN, A_BIST_BM, operations);
        else
          check_operation("B", B_BIST_ADDR, B_BIST_WEN, B_BIST_REN, B_BIST_DIN, B_BIST_BM, operations);
        if (operations == 0) run_count = run_count + 1;
        operations = operations + 1;
      end
      operated_before = a_operation || b_operation;
    end
  end

  realtime a_rise = -1.0, a_fall = -1.0, a_bist_rise = -1.0, a_bist_fall = -1.0;
  realtime b_rise = -1.0, b_fall = -1.0, b_bist_rise = -1.0, b_bist_fall = -1.0;
  reg a_used = 1'b0, b_used = 1'b0;

  always @(posedge A_CLK) begin
    a_rise = $realtime;
    a_used = (A_BIST_EN === 1'b1) ? A_BIST_MEN === 1'b1 : A_MEN === 1'b1;
  end
  always @(posedge A_BIST_CLK) a_bist_rise = $realtime;
  always @(negedge A_CLK) a_fall = $realtime;
  always @(negedge A_BIST_CLK) a_bist_fall = $realtime;

  always @(posedge B_CLK) begin
    b_rise = $realtime;
    b_used = (B_BIST_EN === 1'b1) ? B_BIST_MEN === 1'b1 : B_MEN === 1'b1;
  end
  always @(posedge B_BIST_CLK) b_bist_rise = $realtime;
  always @(negedge B_CLK) b_fall = $realtime;
  always @(negedge B_BIST_CLK) b_bist_fall = $realtime;

  // Compared half a cycle after each edge, once both nets have settled
  always @(negedge A_CLK or negedge A_BIST_CLK)
    if (a_used && a_rise != a_bist_rise) $error("%m: A_CLK and A_BIST_CLK rose at different times while port A was used");
  always @(posedge A_CLK or posedge A_BIST_CLK)
    if (a_used && a_fall != a_bist_fall) $error("%m: A_CLK and A_BIST_CLK fell at different times while port A was used");
  always @(negedge B_CLK or negedge B_BIST_CLK)
    if (b_used && b_rise != b_bist_rise) $error("%m: B_CLK and B_BIST_CLK rose at different times while port B was used");
  always @(posedge B_CLK or posedge B_BIST_CLK)
    if (b_used && b_fall != b_bist_fall) $error("%m: B_CLK and B_BIST_CLK fell at different times while port B was used");

endmodule
