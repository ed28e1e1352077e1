package fakeram_faults;

  localparam int MAX_FAULTS = 24;

  string fault_path    [MAX_FAULTS];
  int    fault_address [MAX_FAULTS];
  int    fault_bit     [MAX_FAULTS];
  bit    fault_value   [MAX_FAULTS];
  bit    fault_active  [MAX_FAULTS];
  int    fault_count = 0;

  // macro enables while scan shifts: group k is partition k, and the pattern table is in group 0
  bit    watching = 1'b0;
  bit    idle_required [4];
  int    watched_accesses = 0;
  int    enabled_in_shift = 0;
  string enabled_path = "";

  // table macro enables while rst_core_n is low
  bit    reset_watching = 1'b0;
  int    enabled_in_reset = 0;
  string reset_path = "";

  // each dot-separated name of part must end a name of text, in order, so that the prefix a netlist writer puts
  // on a flattened name (u_part1.u_u_bank_q_hi) still matches
  function automatic bit names_match(string text, string part);
    int from;
    int start;
    from = 0;
    start = 0;
    for (int stop = 0; stop <= part.len(); stop++) begin
      if (stop == part.len() || part[stop] == ".") begin
        string name;
        bit found;
        name = part.substr(start, stop - 1);
        found = 1'b0;
        for (int i = from; i + name.len() <= text.len(); i++) begin
          if ((i + name.len() == text.len() || text[i + name.len()] == ".")
              && text.substr(i, i + name.len() - 1) == name) begin
            found = 1'b1;
            from = i + name.len();
            break;
          end
        end
        if (!found)
          return 1'b0;
        start = stop + 1;
      end
    end
    return 1'b1;
  endfunction

  // path names the model's instances, for example "u_part1.u_bank_p_lo"
  // benches import the package to call this, because Icarus takes no package-scoped call as a statement
  function automatic void add_fault(string path, int address, int bit_index, bit value);
    for (int i = 0; i < MAX_FAULTS; i++) begin
      if (!fault_active[i]) begin
        fault_path[i]    = path;
        fault_address[i] = address;
        fault_bit[i]     = bit_index;
        fault_value[i]   = value;
        fault_active[i]  = 1'b1;
        fault_count      = fault_count + 1;
        return;
      end
    end
    $fatal(1, "fakeram_faults: more than %0d faults", MAX_FAULTS);
  endfunction

  function automatic void clear_faults();
    for (int i = 0; i < MAX_FAULTS; i++)
      fault_active[i] = 1'b0;
    fault_count = int'(watching) + int'(reset_watching);
  endfunction

  // The models consult this package only while fault_count is not zero, so a watch counts as one entry. Every
  // enabled access of a macro then calls applies with index 0.
  function automatic void watch_enables(bit on);
    if (on && !watching)
      fault_count = fault_count + 1;
    if (!on && watching)
      fault_count = fault_count - 1;
    watching = on;
    for (int k = 0; k < 4; k++)
      idle_required[k] = 1'b0;
    if (on) begin
      watched_accesses = 0;
      enabled_in_shift = 0;
      enabled_path = "";
    end
  endfunction

  // The top's core reset clears the table macros' enables as it asserts, so from the bench's assertion of rst_core_n
  // to its release no table macro may be enabled at an edge. A partition's macros are not watched: its reset comes
  // later through the spine and empties its banks.
  function automatic void watch_reset(bit on);
    if (on && !reset_watching) begin
      fault_count = fault_count + 1;
      enabled_in_reset = 0;
      reset_path = "";
    end
    if (!on && reset_watching)
      fault_count = fault_count - 1;
    reset_watching = on;
  endfunction

  // the partition whose macro path names, or -1 for the top's table
  function automatic int macro_partition(string path);
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_part" && path[i + 6] >= 8'h30 && path[i + 6] <= 8'h33)
        return int'(path[i + 6]) - 8'h30;
    end
    return -1;
  endfunction

  function automatic int macro_group(string path);
    return macro_partition(path) < 0 ? 0 : macro_partition(path);
  endfunction

  function automatic void note_access(string path);
    watched_accesses++;
    if (idle_required[macro_group(path)]) begin
      enabled_in_shift++;
      if (enabled_in_shift == 1)
        enabled_path = path;
    end
  endfunction

  // a netlist prints an escaped name with a backslash and a trailing space, so both are dropped before matching
  function automatic string plain_path(string path);
    string result;
    result = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ")
        result = {result, path.substr(i, i)};
    end
    return result;
  endfunction

  function automatic bit applies(int index, string path, int address);
    if (index == 0 && watching)
      note_access(path);
    if (index == 0 && reset_watching && macro_partition(path) < 0) begin
      enabled_in_reset++;
      if (enabled_in_reset == 1)
        reset_path = path;
    end
    return fault_active[index] && fault_address[index] == address && names_match(path, fault_path[index]);
  endfunction

endpackage
