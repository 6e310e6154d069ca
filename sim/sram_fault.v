// Stuck-at faults on the read data of one macro, named by +sram_fault.
module sram_fault #(
  parameter WIDTH = 64
) (
  output reg [WIDTH-1:0] mask,
  output reg [WIDTH-1:0] value
);

  // +sram_fault=MACRO:BIT:VALUE[,MACRO:BIT:VALUE...], where MACRO is the
  // macro's number in MBIST_STAT (bit 2 + MACRO) and VALUE is 0 or 1.
  // +sram_fault_ns=FROM:TO holds the named bits stuck only from FROM to TO ns,
  // so that a macro can fail in one memory test of a run and pass the others.
  string  path;
  string  list;
  string  window;
  integer from_ns;
  integer to_ns;
  reg [WIDTH-1:0] named;
  integer own;
  integer field;
  integer numbers [0:2];
  integer at;
  byte    letter;

  // Digits after the first place of key in path, or -1.
  function automatic integer number_after(input string path, input string key);
    integer start;
    integer found;
    found = -1;
    for (start = 0; found < 0 && start + key.len() <= path.len(); start++)
      if (path.substr(start, start + key.len() - 1) == key)
        found = start + key.len();
    number_after = -1;
    if (found >= 0)
      while (found < path.len() && path[found] >= "0" && path[found] <= "9") begin
        number_after = (number_after < 0 ? 0 : 10 * number_after) + path[found] - "0";
        found++;
      end
  endfunction

  function automatic bit holds(input string path, input string key);
    integer start;
    holds = 1'b0;
    for (start = 0; start + key.len() <= path.len(); start++)
      if (path.substr(start, start + key.len() - 1) == key)
        holds = 1'b1;
  endfunction

  // MACRO NUMBER
  // Found from the instance path. The RTL and both netlists keep the RTL's
  // instance names, and a flattened netlist adds only a prefix to a level.
  function automatic integer macro_number(input string path);
    integer lane;
    lane = number_after(path, "u_lane");
    macro_number = -1;
    if (holds(path, "u_staging."))
      macro_number = 2 * number_after(path, "g_pair[") + number_after(path, "g_half[");
    else if (lane >= 0 && holds(path, "u_queue.g_macro["))
      macro_number = 4 + 13 * lane + number_after(path, "u_queue.g_macro[");
    else if (lane >= 0 && holds(path, "u_check.u_table"))
      macro_number = 4 + 13 * lane + 4;
    else if (lane >= 0 && holds(path, "u_pagebuf.g_slot["))
      macro_number = 4 + 13 * lane + 5 + 4 * number_after(path, "u_pagebuf.g_slot[") + number_after(path, "].g_macro[");
  endfunction

  initial begin
    mask = {WIDTH{1'b0}};
    value = {WIDTH{1'b0}};
    if ($value$plusargs("sram_fault=%s", list)) begin
      path = $sformatf("%m");
      own = macro_number(path);
      field = 0;
      numbers[0] = 0;
      numbers[1] = 0;
      numbers[2] = 0;
      for (at = 0; at <= list.len(); at++) begin
        letter = at < list.len() ? list[at] : ",";
        if (letter == ",") begin
          if (field != 2 || numbers[2] > 1)
            $error("sram_fault: %s is not MACRO:BIT:VALUE[,...]", list);
          else if (numbers[0] == own && own >= 0) begin
            if (numbers[1] >= WIDTH)
              $error("sram_fault: macro %0d (%m) has %0d bits, bit %0d named", own, WIDTH, numbers[1]);
            mask[numbers[1]] = 1'b1;
            value[numbers[1]] = numbers[2][0];
            $display("SRAM FAULT macro %0d (%m) read bit %0d stuck at %0d", own, numbers[1], numbers[2]);
          end
          field = 0;
          numbers[0] = 0;
          numbers[1] = 0;
          numbers[2] = 0;
        end else if (letter == ":" && field < 2) begin
          field = field + 1;
        end else if (letter >= "0" && letter <= "9") begin
          numbers[field] = 10 * numbers[field] + letter - "0";
        end else begin
          $error("sram_fault: %s is not MACRO:BIT:VALUE[,...]", list);
        end
      end
    end

    // TIME WINDOW
    if (mask != 0 && $value$plusargs("sram_fault_ns=%s", window)) begin
      if ($sscanf(window, "%d:%d", from_ns, to_ns) != 2 || from_ns < 0 || to_ns <= from_ns) begin
        $error("sram_fault: %s is not FROM:TO in ns", window);
      end else begin
        $display("SRAM FAULT macro %0d (%m) stuck bits act from %0d to %0d ns", own, from_ns, to_ns);
        named = mask;
        mask = {WIDTH{1'b0}};
        #(from_ns * 1ns);
        mask = named;
        #((to_ns - from_ns) * 1ns);
        mask = {WIDTH{1'b0}};
      end
    end
  end

endmodule
