// Fault simulator for one capture cycle, or two for transition faults

#include <algorithm>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <map>
#include <iostream>
#include <sstream>
#include <string>
#include <vector>

using Word = uint64_t;

enum Op : int { NOT = -1, AND = -2, OR = -3, XOR = -4, MUX = -5, C0 = -6, C1 = -7, CX = -8 };

struct Gate {
  int out;
  int cell;
  int level;
  std::vector<int> ins;
  std::vector<int> program;
};

struct Fault {
  bool branch;
  int site;      // net of a stem fault, cell of a branch fault
  int position;  // input position of a branch fault
};

struct Value {
  Word v, k;  // value and known mask; v is 0 where k is 0
};

static int fail(const std::string& text) {
  std::printf("fault-sim: %s\nfault-sim: FAIL\n", text.c_str());
  return 1;
}

// Evaluate a gate program in three values, 64 patterns at once
static Value evaluate(const Gate& gate, const Value* inputs) {
  Value stack[64];
  int top = 0;
  for (int op : gate.program) {
    if (op >= 0) {
      stack[top++] = inputs[op];
      continue;
    }
    switch (op) {
      case NOT: {
        Value& a = stack[top - 1];
        a.v = ~a.v & a.k;
        break;
      }
      case AND: {
        Value b = stack[--top];
        Value& a = stack[top - 1];
        Word k = (a.k & b.k) | (a.k & ~a.v) | (b.k & ~b.v);
        a.v = a.v & b.v;
        a.k = k;
        break;
      }
      case OR: {
        Value b = stack[--top];
        Value& a = stack[top - 1];
        Word k = (a.k & b.k) | (a.v) | (b.v);
        a.v = a.v | b.v;
        a.k = k;
        break;
      }
      case XOR: {
        Value b = stack[--top];
        Value& a = stack[top - 1];
        a.k = a.k & b.k;
        a.v = (a.v ^ b.v) & a.k;
        break;
      }
      case MUX: {
        Value c = stack[--top];
        Value b = stack[--top];
        Value& a = stack[top - 1];
        Word one = c.k & c.v, zero = c.k & ~c.v, unknown = ~c.k;
        Word k = (one & a.k) | (zero & b.k) | (unknown & a.k & b.k & ~(a.v ^ b.v));
        Word v = (one & a.v) | (zero & b.v) | (unknown & a.v & b.v);
        a.v = v & k;
        a.k = k;
        break;
      }
      case C0: stack[top++] = {0, ~Word(0)}; break;
      case C1: stack[top++] = {~Word(0), ~Word(0)}; break;
      case CX: stack[top++] = {0, 0}; break;
      default: break;
    }
  }
  return stack[0];
}

static Word next_random(Word& state) {
  state ^= state >> 12;
  state ^= state << 25;
  state ^= state >> 27;
  return state * 0x2545F4914F6CDD1DULL;
}

int main(int argc, char** argv) {
  std::string model_path, status_path, pattern_path, first_path, apply_path, earlier_path, known_path, rows_path,
      xcount_path;
  bool every_pattern = false, launch = false, drop_launch = false;
  long pattern_limit = 8192;
  int dump_count = 0;
  Word seed = 1;
  for (int i = 1; i < argc; ++i) {
    std::string option = argv[i];
    auto value = [&]() { return i + 1 < argc ? std::string(argv[++i]) : std::string(); };
    if (option == "--model") model_path = value();
    else if (option == "--status") status_path = value();
    else if (option == "--patterns") pattern_limit = std::atol(value().c_str());
    else if (option == "--seed") seed = std::strtoull(value().c_str(), nullptr, 10);
    else if (option == "--dump") pattern_path = value();
    else if (option == "--dump-count") dump_count = std::atoi(value().c_str());
    else if (option == "--first") first_path = value();
    else if (option == "--apply") apply_path = value();
    else if (option == "--earlier") earlier_path = value();
    else if (option == "--known") known_path = value();
    else if (option == "--rows") rows_path = value();
    else if (option == "--xcount") xcount_path = value();
    else if (option == "--all") every_pattern = true;
    else if (option == "--launch") launch = true;
    else if (option == "--drop-launch") drop_launch = true;
    else return fail("unknown option " + option);
  }
  if (model_path.empty() || status_path.empty()) return fail("--model and --status are required");
  if (drop_launch && !launch) return fail("--drop-launch needs --launch");
  auto start = std::chrono::steady_clock::now();

  // Read the model
  std::ifstream file(model_path);
  if (!file) return fail("cannot read " + model_path);
  int net_count = 0;
  std::vector<Gate> gates;
  std::vector<Fault> faults;
  std::vector<std::pair<int, char>> inputs;
  std::vector<int> unknown_sources, outputs;
  std::vector<std::pair<int, int>> pseudo_inputs, pseudo_outputs;
  std::vector<char> pseudo_fixed;
  std::vector<std::string> categories;
  std::vector<std::pair<int, int>> category_nets;
  std::string launch_clock;
  auto category_of = [&](const std::string& name) {
    for (size_t c = 0; c < categories.size(); ++c)
      if (categories[c] == name) return int(c);
    categories.push_back(name);
    return int(categories.size() - 1);
  };
  std::string line, word;
  long line_number = 0;
  while (std::getline(file, line)) {
    ++line_number;
    std::istringstream words(line);
    if (!(words >> word)) continue;
    if (word == "nets") {
      words >> net_count;
    } else if (word == "launch") {
      words >> launch_clock;
    } else if (word == "pi") {
      int net;
      std::string kind;
      words >> net >> kind;
      inputs.push_back({net, kind[0]});
    } else if (word == "x" || word == "xsource") {
      int net;
      std::string label;
      words >> net;
      if (!(words >> label)) label = "unknown";
      if (word == "x") unknown_sources.push_back(net);
      category_nets.push_back({net, category_of(label)});
    } else if (word == "po") {
      int net;
      words >> net;
      outputs.push_back(net);
    } else if (word == "ppi" || word == "ppo") {
      int net, flop;
      std::string fixed;
      words >> net >> flop;
      (word == "ppi" ? pseudo_inputs : pseudo_outputs).push_back({net, flop});
      if (word == "ppi") pseudo_fixed.push_back(words >> fixed ? fixed[0] : 'R');
    } else if (word == "g") {
      Gate gate;
      int count;
      words >> gate.out >> gate.cell >> count;
      gate.ins.resize(count);
      for (int& net : gate.ins) words >> net;
      words >> count;
      for (int j = 0; j < count; ++j) {
        std::string token;
        words >> token;
        if (token[0] == 'L') gate.program.push_back(std::atoi(token.c_str() + 1));
        else if (token == "NOT") gate.program.push_back(NOT);
        else if (token == "AND") gate.program.push_back(AND);
        else if (token == "OR") gate.program.push_back(OR);
        else if (token == "XOR") gate.program.push_back(XOR);
        else if (token == "MUX") gate.program.push_back(MUX);
        else if (token == "C0") gate.program.push_back(C0);
        else if (token == "C1") gate.program.push_back(C1);
        else if (token == "CX") gate.program.push_back(CX);
        else return fail("unknown operation " + token + " on line " + std::to_string(line_number));
      }
      if (!words) return fail("unreadable gate on line " + std::to_string(line_number));
      gates.push_back(gate);
    } else if (word == "f") {
      std::string kind;
      Fault fault{};
      words >> kind >> fault.site;
      fault.branch = kind == "B";
      if (fault.branch) words >> fault.position;
      faults.push_back(fault);
    } else {
      return fail("unknown line " + std::to_string(line_number) + ": " + line);
    }
  }
  if (net_count == 0 || gates.empty() || faults.empty()) return fail("empty model " + model_path);
  if (launch && launch_clock.empty()) return fail("--launch needs a model written for launch on capture");
  if (!launch && !launch_clock.empty())
    return fail("the model holds transition faults launched by " + launch_clock + ", which need --launch");

  // Order the gates by level, failing on a loop
  std::vector<int> driver(net_count, -1), level(net_count, 0);
  for (size_t g = 0; g < gates.size(); ++g) {
    if (driver[gates[g].out] >= 0) return fail("net " + std::to_string(gates[g].out) + " has two drivers");
    driver[gates[g].out] = int(g);
  }
  std::vector<std::vector<int>> fanout(net_count);
  std::vector<int> waiting(gates.size(), 0);
  for (size_t g = 0; g < gates.size(); ++g)
    for (int net : gates[g].ins) {
      fanout[net].push_back(int(g));
      if (driver[net] >= 0) ++waiting[g];
    }
  std::vector<int> order;
  for (size_t g = 0; g < gates.size(); ++g)
    if (waiting[g] == 0) order.push_back(int(g));
  for (size_t i = 0; i < order.size(); ++i) {
    Gate& gate = gates[order[i]];
    int deepest = 0;
    for (int net : gate.ins) deepest = std::max(deepest, level[net]);
    gate.level = deepest + 1;
    level[gate.out] = gate.level;
    for (int reader : fanout[gate.out])
      if (--waiting[reader] == 0) order.push_back(reader);
  }
  if (order.size() != gates.size())
    return fail(std::to_string(gates.size() - order.size()) + " gates sit on combinational loops");
  int depth = 0;
  for (const Gate& gate : gates) depth = std::max(depth, gate.level);

  std::vector<std::vector<int>> cell_gates;
  for (size_t g = 0; g < gates.size(); ++g)
    if (gates[g].cell >= 0) {
      if (size_t(gates[g].cell) >= cell_gates.size()) cell_gates.resize(gates[g].cell + 1);
      cell_gates[gates[g].cell].push_back(int(g));
    }

  // Find the nets with a structural path to an observed net
  std::vector<char> observed(net_count, 0), reaches(net_count, 0);
  // Launch on capture compares no outputs, only the flops after the second pulse
  if (!launch)
    for (int net : outputs) observed[net] = 1;
  for (auto& [net, flop] : pseudo_outputs) observed[net] = 1;
  for (int i = int(order.size()) - 1; i >= 0; --i) {
    const Gate& gate = gates[order[i]];
    if (observed[gate.out] || reaches[gate.out])
      for (int net : gate.ins) reaches[net] = 1;
  }
  for (int net = 0; net < net_count; ++net)
    if (observed[net]) reaches[net] = 1;

  std::printf("fault-sim: %zu gates in %d levels, %zu inputs, %zu scan flops, %zu unknown sources, %zu faults\n",
              gates.size(), depth, inputs.size(), pseudo_inputs.size(), unknown_sources.size(), faults.size() * 2);
  if (launch)
    std::printf("fault-sim: slow-to-rise and slow-to-fall faults, launch and capture by %s%s\n", launch_clock.c_str(),
                drop_launch ? ", the launch pulse dropped" : "");
  std::fflush(stdout);

  // Map each flop to its captured net, and find the net of each fault site
  std::vector<int> capture_of(pseudo_inputs.size(), -1);
  for (auto& [net, flop] : pseudo_outputs) {
    if (flop < 0 || size_t(flop) >= capture_of.size()) return fail("ppo of flop " + std::to_string(flop) + " has no ppi");
    capture_of[flop] = net;
  }
  std::vector<int> site_net(faults.size(), -1);
  for (size_t f = 0; f < faults.size(); ++f) {
    const Fault& fault = faults[f];
    if (!fault.branch) site_net[f] = fault.site;
    else if (size_t(fault.site) < cell_gates.size() && !cell_gates[fault.site].empty())
      site_net[f] = gates[cell_gates[fault.site][0]].ins[fault.position];
  }
  if (launch)
    for (size_t p = 0; p < pseudo_inputs.size(); ++p)
      if (capture_of[pseudo_inputs[p].second] < 0)
        return fail("flop " + std::to_string(pseudo_inputs[p].second) + " has no ppo for the launch");

  // Simulate random patterns, 64 at a time, dropping detected faults
  std::vector<Value> good(net_count, Value{0, 0}), faulty(net_count), launched(net_count, Value{0, 0});
  std::vector<int> stamp(net_count, -1), queued(gates.size(), -1);
  std::vector<std::vector<int>> buckets(depth + 2);
  std::vector<long> first_pattern(faults.size() * 2, -1);
  std::vector<char> structural(faults.size() * 2, 1);
  for (size_t f = 0; f < faults.size(); ++f) {
    const Fault& fault = faults[f];
    bool path = false;
    if (fault.branch) {
      if (size_t(fault.site) < cell_gates.size())
        for (int g : cell_gates[fault.site]) path |= reaches[gates[g].out] != 0;
    } else {
      path = reaches[fault.site] != 0;
    }
    structural[2 * f] = structural[2 * f + 1] = path;
  }
  // Keep the results of an earlier run, simulating only the faults it left undetected
  std::string earlier;
  if (!earlier_path.empty()) {
    std::ifstream earlier_file(earlier_path);
    std::getline(earlier_file, earlier);
    if (earlier.size() != faults.size() * 2) return fail("the earlier status " + earlier_path + " has another length");
  }
  std::vector<int> remaining;
  for (size_t i = 0; i < faults.size() * 2; ++i)
    if (structural[i] && (earlier.empty() || earlier[i] == 'U' || earlier[i] == 'A')) remaining.push_back(int(i));

  // Read given patterns, one character for each random input and then each scan flop
  std::vector<std::string> given;
  if (!apply_path.empty()) {
    std::ifstream apply_file(apply_path);
    size_t width = pseudo_inputs.size();
    for (auto& [net, kind] : inputs) width += kind == 'R';
    for (std::string row; std::getline(apply_file, row);)
      if (!row.empty()) {
        if (row.size() != width) return fail("a pattern of " + std::to_string(row.size()) + " bits in " + apply_path);
        given.push_back(row);
      }
    pattern_limit = long(given.size());
  }
  auto source_word = [&](size_t column, long first, int width, Word& state) -> Word {
    if (given.empty()) return next_random(state);
    Word word = 0;
    for (int bit = 0; bit < width; ++bit)
      if (given[first + bit][column] == '1') word |= Word(1) << bit;
    return word;
  };

  std::ofstream dump;
  if (!pattern_path.empty()) {
    dump.open(pattern_path);
    dump << "inputs";
    for (auto& [net, kind] : inputs) dump << ' ' << net;
    dump << "\noutputs";
    for (int net : outputs) dump << ' ' << net;
    dump << "\nflops " << pseudo_inputs.size() << "\n";
  }
  auto bit_char = [](const Value& value, int bit) {
    if (!((value.k >> bit) & 1)) return 'x';
    return ((value.v >> bit) & 1) ? '1' : '0';
  };

  Word random_state = seed * 0x9E3779B97F4A7C15ULL + 1;
  long patterns = 0, useful = 0, batches_without_gain = 0, changed_pins = 0;
  int stamp_id = 0;
  Value site_inputs[64];
  std::vector<char> ever_known(net_count, 0);
  // X counts at the observed nets, each traced back to the kinds of unknown source it depends on
  std::vector<std::vector<Word>> x_by(categories.size());
  std::vector<std::vector<char>> x_seed(categories.size());
  std::vector<long> x_flop(pseudo_outputs.size(), 0), x_po_category(categories.size(), 0),
      x_ppo_category(categories.size(), 0);
  long x_po = 0, x_ppo = 0, x_patterns = 0;
  if (!xcount_path.empty())
    for (size_t c = 0; c < categories.size(); ++c) {
      x_by[c].assign(net_count, 0);
      x_seed[c].assign(net_count, 0);
    }
  for (auto& [net, c] : category_nets)
    if (!xcount_path.empty()) x_seed[c][net] = 1;
  std::ofstream rows;
  if (!rows_path.empty()) rows.open(rows_path);

  while (patterns < pattern_limit && (!remaining.empty() || every_pattern)) {
    int width = int(std::min<long>(64, pattern_limit - patterns));
    Word valid = width == 64 ? ~Word(0) : ((Word(1) << width) - 1);

    // Apply the pattern and simulate the good circuit
    size_t column = 0;
    for (auto& [net, kind] : inputs) {
      if (kind == 'R') good[net] = {source_word(column++, patterns, width, random_state), ~Word(0)};
      else good[net] = {kind == '1' ? ~Word(0) : 0, ~Word(0)};
    }
    for (int net : unknown_sources) good[net] = {0, 0};
    for (size_t p = 0; p < pseudo_inputs.size(); ++p) {
      Word word = source_word(column++, patterns, width, random_state);
      if (pseudo_fixed[p] != 'R') word = pseudo_fixed[p] == '1' ? ~Word(0) : 0;
      good[pseudo_inputs[p].first] = {word, ~Word(0)};
    }
    auto settle = [&]() {
      for (int g : order) {
        const Gate& gate = gates[g];
        for (size_t j = 0; j < gate.ins.size(); ++j) site_inputs[j] = good[gate.ins[j]];
        good[gate.out] = evaluate(gate, site_inputs);
      }
    };
    settle();

    // Launch: keep the first frame, load each flop with its capture and settle the second frame
    // A pinned flop holds its value, so a pattern that would change it at the launch detects nothing.
    if (launch) {
      launched = good;
      for (size_t p = 0; p < pseudo_inputs.size(); ++p) {
        if (pseudo_fixed[p] == 'R') continue;
        const Value& next = launched[capture_of[pseudo_inputs[p].second]];
        Word kept = next.k & (pseudo_fixed[p] == '1' ? next.v : ~next.v);
        changed_pins += __builtin_popcountll(valid & ~kept);
        valid &= kept;
      }
      if (!drop_launch) {
        for (size_t p = 0; p < pseudo_inputs.size(); ++p)
          if (pseudo_fixed[p] == 'R') good[pseudo_inputs[p].first] = launched[capture_of[pseudo_inputs[p].second]];
        settle();
      }
      if (every_pattern && !given.empty() && valid != (width == 64 ? ~Word(0) : ((Word(1) << width) - 1)))
        return fail("a given pattern changes a pinned flop at the launch");
    }
    for (int net = 0; net < net_count; ++net)
      ever_known[net] |= ((launch ? launched[net].k : ~Word(0)) & good[net].k & valid) != 0;

    // Count the unknown captured and output bits by kind of source
    // The second frame takes the unknowns of the first through the flops
    if (!xcount_path.empty()) {
      for (size_t c = 0; c < categories.size(); ++c) {
        std::vector<Word>& mark = x_by[c];
        auto spread = [&](const std::vector<Value>& values, const std::vector<Word>* carried) {
          std::vector<Word> before;
          if (carried) before = *carried;
          for (int net = 0; net < net_count; ++net) mark[net] = x_seed[c][net] ? ~values[net].k : 0;
          if (carried)
            for (size_t p = 0; p < pseudo_inputs.size(); ++p)
              if (pseudo_fixed[p] == 'R')
                mark[pseudo_inputs[p].first] = before[capture_of[pseudo_inputs[p].second]] &
                                               ~values[pseudo_inputs[p].first].k;
          for (int g : order) {
            const Gate& gate = gates[g];
            Word any = 0;
            for (int net : gate.ins) any |= mark[net];
            mark[gate.out] |= any & ~values[gate.out].k;
          }
        };
        if (launch && !drop_launch) {
          spread(launched, nullptr);
          std::vector<Word> first_frame = mark;
          spread(good, &first_frame);
        } else {
          spread(good, nullptr);
        }
        for (auto& [net, flop] : pseudo_outputs) x_ppo_category[c] += __builtin_popcountll(mark[net] & valid);
        if (!launch)
          for (int net : outputs) x_po_category[c] += __builtin_popcountll(mark[net] & valid);
      }
      for (auto& [net, flop] : pseudo_outputs) {
        long count = __builtin_popcountll(~good[net].k & valid);
        x_flop[flop] += count;
        x_ppo += count;
      }
      if (!launch)
        for (int net : outputs) x_po += __builtin_popcountll(~good[net].k & valid);
      x_patterns += __builtin_popcountll(valid);
    }

    // Propagate each remaining fault through its cone
    Word batch_new = 0;
    std::vector<int> still;
    still.reserve(remaining.size());
    for (int id : remaining) {
      const Fault& fault = faults[id / 2];
      Value stuck = (id & 1) ? Value{~Word(0), ~Word(0)} : Value{0, ~Word(0)};
      // A slow-to-rise fault needs a known 0 at the site before the launch and a slow-to-fall fault a known 1,
      // and shows as the stuck value in the second frame
      Word active = valid;
      if (launch) {
        int net = site_net[id / 2];
        const Value& before = net >= 0 ? launched[net] : Value{0, 0};
        active &= before.k & ((id & 1) ? before.v : ~before.v);
        if (!active) {
          still.push_back(id);
          continue;
        }
      }
      ++stamp_id;
      Word detected = 0;
      int low = depth + 1, high = 0;
      auto set_faulty = [&](int net, const Value& value) {
        faulty[net] = value;
        stamp[net] = stamp_id;
        if (observed[net]) {
          const Value& g = good[net];
          detected |= g.k & value.k & (g.v ^ value.v);
        }
        for (int reader : fanout[net])
          if (queued[reader] != stamp_id) {
            queued[reader] = stamp_id;
            buckets[gates[reader].level].push_back(reader);
            low = std::min(low, gates[reader].level);
            high = std::max(high, gates[reader].level);
          }
      };
      auto read = [&](int net) -> const Value& { return stamp[net] == stamp_id ? faulty[net] : good[net]; };
      if (fault.branch) {
        for (int g : cell_gates[fault.site]) {
          const Gate& gate = gates[g];
          for (size_t j = 0; j < gate.ins.size(); ++j) site_inputs[j] = good[gate.ins[j]];
          site_inputs[fault.position] = stuck;
          Value out = evaluate(gate, site_inputs);
          const Value& g0 = good[gate.out];
          if (out.v != g0.v || out.k != g0.k) set_faulty(gate.out, out);
        }
      } else {
        const Value& g0 = good[fault.site];
        if (stuck.v != g0.v || stuck.k != g0.k) set_faulty(fault.site, stuck);
      }
      for (int lv = low; lv <= high && lv <= depth; ++lv) {
        for (size_t q = 0; q < buckets[lv].size(); ++q) {
          const Gate& gate = gates[buckets[lv][q]];
          for (size_t j = 0; j < gate.ins.size(); ++j) site_inputs[j] = read(gate.ins[j]);
          if (fault.branch && gate.cell == fault.site) site_inputs[fault.position] = stuck;
          Value out = evaluate(gate, site_inputs);
          const Value& current = read(gate.out);
          if (out.v != current.v || out.k != current.k) set_faulty(gate.out, out);
        }
        buckets[lv].clear();
      }
      detected &= active;
      if (detected) {
        int bit = __builtin_ctzll(detected);
        first_pattern[id] = patterns + bit;
        batch_new |= Word(1) << bit;
      } else {
        still.push_back(id);
      }
    }
    long gained = long(remaining.size() - still.size());
    const std::vector<Value>& loaded = launch ? launched : good;
    if (rows.is_open())
      for (int bit = 0; bit < width; ++bit) {
        if (!((batch_new >> bit) & 1)) continue;
        std::string row;
        for (auto& [net, kind] : inputs)
          if (kind == 'R') row += bit_char(good[net], bit);
        for (auto& [net, flop] : pseudo_inputs) row += bit_char(loaded[net], bit);
        rows << row << '\n';
      }
    remaining.swap(still);
    useful += __builtin_popcountll(batch_new);

    // Dump the first patterns with their expected capture
    if (dump.is_open()) {
      for (int bit = 0; bit < width && patterns + bit < dump_count; ++bit) {
        dump << "pattern " << patterns + bit << "\nload ";
        std::string load(pseudo_inputs.size(), 'x'), capture(pseudo_outputs.size(), 'x');
        for (auto& [net, flop] : pseudo_inputs) load[flop] = bit_char(loaded[net], bit);
        // A pattern that changes a pinned flop at the launch leaves every captured bit unknown to the model
        if ((valid >> bit) & 1)
          for (auto& [net, flop] : pseudo_outputs) capture[flop] = bit_char(good[net], bit);
        dump << load << "\napply ";
        for (auto& [net, kind] : inputs) dump << bit_char(good[net], bit);
        dump << "\nstrobe ";
        for (int net : outputs) dump << (launch ? 'x' : bit_char(good[net], bit));
        dump << "\ncapture " << capture << "\n";
      }
    }

    patterns += width;
    batches_without_gain = gained ? 0 : batches_without_gain + 1;
    if ((patterns / 64) % 16 == 0 || remaining.empty())
      std::printf("fault-sim: %ld patterns, %zu faults left\n", patterns, remaining.size());
    std::fflush(stdout);
  }

  // Write the status of every fault: detected, undetected or without a path to an observed net
  std::ofstream status(status_path);
  for (size_t i = 0; i < faults.size() * 2; ++i)
    status << (first_pattern[i] >= 0 ? 'D' : !structural[i] ? 'N' : earlier.empty() ? 'U' : earlier[i]);
  status << '\n';
  // Write whether each fault site ever held a known value
  if (!known_path.empty()) {
    std::ofstream known(known_path);
    for (size_t f = 0; f < faults.size(); ++f) {
      int net = site_net[f];
      char seen = net >= 0 && ever_known[net] ? '1' : '0';
      known << seen << seen;
    }
    known << '\n';
  }
  if (!first_path.empty()) {
    std::ofstream first(first_path);
    for (long pattern : first_pattern) first << pattern << '\n';
  }
  if (!xcount_path.empty()) {
    std::ofstream xcount(xcount_path);
    xcount << "patterns " << x_patterns << "\nobserved " << pseudo_outputs.size() << ' ' << (launch ? 0 : outputs.size())
           << "\nunknown " << x_ppo << ' ' << x_po << '\n';
    for (size_t c = 0; c < categories.size(); ++c)
      xcount << "source " << categories[c] << ' ' << x_ppo_category[c] << ' ' << x_po_category[c] << '\n';
    for (size_t flop = 0; flop < x_flop.size(); ++flop)
      if (x_flop[flop]) xcount << "flop " << flop << ' ' << x_flop[flop] << '\n';
    std::printf("fault-sim: %ld unknown captured bits and %ld unknown output bits in %ld patterns\n", x_ppo, x_po,
                x_patterns);
  }
  double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
  if (launch)
    std::printf("fault-sim: %ld patterns would change a pinned flop at the launch and detect nothing\n", changed_pins);
  std::printf("fault-sim: %ld random patterns, %ld of them first to detect a fault, %.1f s\n", patterns, useful,
              seconds);
  return 0;
}
