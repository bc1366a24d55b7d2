// Backdoor loads of the counter SRAM models from a testbench
package fakeram_backdoor_pkg;

  localparam int SLOTS = 16;

  typedef struct {
    logic [7:0]   address;
    logic [127:0] word;
  } load_t;

  // pending loads and attached models, by slot 4 * partition + bank
  load_t loads [SLOTS][$];
  int attached [$];

  // A gated macro has no clock edge while its bank is idle, so the models
  // wake on this count instead.
  int posted;

  function automatic int digit_at(input string path, input int index);
    if (index >= path.len()) return -1;
    if (path[index] < "0" || path[index] > "9") return -1;
    return int'(path[index] - "0");
  endfunction

  // A model finds its slot in its own instance name, because the names differ
  // between the RTL and the netlists (u_part0.g_bank[1].u_ram.u_macro,
  // u_u_part0.g_bank[1]..., u_part0.u_g_bank[1]...).
  function automatic int slot_of(input string path);
    int partition;
    int bank;
    partition = -1;
    bank = -1;
    for (int k = 0; k + 6 < path.len(); k++) begin
      if (partition < 0 && path.substr(k, k + 5) == "u_part") partition = digit_at(path, k + 6);
      if (bank < 0 && path.substr(k, k + 6) == "g_bank[") bank = digit_at(path, k + 7);
    end
    if (partition < 0 || partition > 3 || bank < 0 || bank > 3) return -1;
    return 4 * partition + bank;
  endfunction

  function automatic void attach(input int slot);
    attached.push_back(slot);
  endfunction

  function automatic void load(input int partition, input int bank, input logic [7:0] address,
                               input logic [127:0] word);
    load_t entry;
    entry.address = address;
    entry.word = word;
    loads[4 * partition + bank].push_back(entry);
    posted++;
  endfunction

  function automatic int waiting();
    int count;
    count = 0;
    for (int slot = 0; slot < SLOTS; slot++) count += loads[slot].size();
    return count;
  endfunction

  function automatic bit next_load(input int slot, output load_t entry);
    if (slot < 0 || slot >= SLOTS) return 1'b0;
    if (loads[slot].size() == 0) return 1'b0;
    entry = loads[slot].pop_front();
    return 1'b1;
  endfunction

endpackage
