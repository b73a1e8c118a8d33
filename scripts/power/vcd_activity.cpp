// ==========================================================================
// vcd_activity.cpp : net toggles and duty of chosen VCD scopes
// ==========================================================================
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <iostream>
#include <sstream>
#include <string>
#include <unordered_map>
#include <vector>

struct Bit {
  char     value = 'x';
  uint64_t since = 0;
  uint64_t toggles = 0;
  uint64_t high = 0;
  uint64_t known = 0;
};

struct Signal {
  int              width = 1;
  std::vector<Bit> bits;
};

struct Output {
  std::string          scope;
  std::string          file;
  std::vector<std::pair<std::string, std::string>> names;
};

static std::vector<Signal> signals;
static std::unordered_map<uint64_t, uint32_t> codes;

// Identifier codes are read as numbers in base 95, printable ASCII from '!'
static uint64_t code_number(const char* text, size_t length) {
  uint64_t number = 0;
  for (size_t index = length; index-- > 0;) number = number * 95 + static_cast<unsigned char>(text[index]) - 32;
  return number;
}

static Signal* find_signal(const char* text, size_t length) {
  auto found = codes.find(code_number(text, length));
  return found == codes.end() ? nullptr : &signals[found->second];
}
static bool     dumping = true;
static uint64_t now = 0;
static uint64_t dumped = 0;
static uint64_t last_on = 0;

// Time of a bit counts from its last change while the dump is on
static void close_interval(Bit& bit) {
  if (dumping && (bit.value == '0' || bit.value == '1')) {
    bit.known += now - bit.since;
    if (bit.value == '1') bit.high += now - bit.since;
  }
  bit.since = now;
}

static void assign(Bit& bit, char value, bool counted) {
  if (value == 'X' || value == 'Z' || value == 'z') value = 'x';
  if (value == bit.value) return;
  close_interval(bit);
  if (counted && dumping && ((bit.value == '0' && value == '1') || (bit.value == '1' && value == '0')))
    bit.toggles++;
  bit.value = value;
}

static void assign_vector(Signal& signal, const std::string& digits, bool counted) {
  const int width = signal.width;
  const int given = static_cast<int>(digits.size());
  char fill = given > 0 ? digits[0] : 'x';
  if (fill == '1') fill = '0';
  // Bit 0 of the vector is the rightmost digit.
  for (int index = 0; index < width; index++) {
    const char value = index < given ? digits[given - 1 - index] : fill;
    assign(signal.bits[index], value, counted);
  }
}

static void set_dumping(bool on) {
  if (on == dumping) return;
  for (Signal& signal : signals)
    for (Bit& bit : signal.bits) close_interval(bit);
  if (dumping) dumped += now - last_on;
  dumping = on;
  if (on) last_on = now;
}

int main(int argc, char** argv) {
  if (argc < 3) {
    std::cerr << "usage: vcd_activity FILE.vcd SCOPE=OUT.tsv ...\n";
    return 2;
  }

  // Scopes wanted
  std::vector<Output> outputs;
  for (int index = 2; index < argc; index++) {
    const char* split = std::strchr(argv[index], '=');
    if (!split) {
      std::cerr << "FAIL vcd_activity: " << argv[index] << " is not SCOPE=FILE\n";
      return 2;
    }
    outputs.push_back({std::string(argv[index], static_cast<size_t>(split - argv[index])), std::string(split + 1), {}});
  }

  std::ifstream input(argv[1]);
  if (!input) {
    std::cerr << "FAIL vcd_activity: cannot read " << argv[1] << "\n";
    return 2;
  }
  std::ios::sync_with_stdio(false);

  // Header
  std::vector<std::string> scopes;
  std::string line;
  std::string word;
  bool defined = false;
  while (!defined && std::getline(input, line)) {
    std::istringstream words(line);
    words >> word;
    if (word == "$scope") {
      std::string kind, name;
      words >> kind >> name;
      scopes.push_back(name);
    } else if (word == "$upscope") {
      if (!scopes.empty()) scopes.pop_back();
    } else if (word == "$var") {
      std::string kind, code, name, range;
      int width = 1;
      words >> kind >> width >> code >> name >> range;
      if (!name.empty() && name[0] == '\\') name.erase(0, 1);
      const uint64_t number = code_number(code.data(), code.size());
      if (!codes.count(number)) {
        codes[number] = static_cast<uint32_t>(signals.size());
        signals.emplace_back();
        signals.back().width = width;
        signals.back().bits.resize(width);
      }
      std::string path;
      for (const std::string& scope : scopes) path += (path.empty() ? "" : ".") + scope;
      for (Output& output : outputs) {
        if (path != output.scope) continue;
        if (width == 1 && range.rfind('[', 0) != 0) {
          output.names.push_back({name, code + " 0"});
        } else if (width == 1) {
          output.names.push_back({name + range, code + " 0"});
        } else {
          int msb = width - 1, lsb = 0;
          if (std::sscanf(range.c_str(), "[%d:%d]", &msb, &lsb) != 2) {
            std::cerr << "FAIL vcd_activity: no range on vector " << name << "\n";
            return 1;
          }
          for (int bit = 0; bit < width; bit++) {
            const int number = msb >= lsb ? lsb + bit : lsb - bit;
            output.names.push_back({name + "[" + std::to_string(number) + "]", code + " " + std::to_string(bit)});
          }
        }
      }
    } else if (word == "$enddefinitions") {
      defined = true;
    }
  }
  if (!defined) {
    std::cerr << "FAIL vcd_activity: no $enddefinitions in " << argv[1] << "\n";
    return 1;
  }

  // Value changes
  bool restart = false;
  uint64_t lines = 0;
  std::vector<char> buffer(1 << 24);
  std::string carry;
  auto handle = [&](const char* text, size_t length) -> bool {
    lines++;
    if (length == 0) return true;
    const char head = text[0];
    if (head == '#') {
      now = std::strtoull(text + 1, nullptr, 10);
    } else if (head == '$') {
      if (length >= 8 && std::strncmp(text, "$dumpoff", 8) == 0) {
        set_dumping(false);
      } else if (length >= 7 && std::strncmp(text, "$dumpon", 7) == 0) {
        set_dumping(true);
        restart = true;
      } else if (length >= 4 && std::strncmp(text, "$end", 4) == 0) {
        restart = false;
      }
    } else if (head == 'b' || head == 'B') {
      const char* space = static_cast<const char*>(std::memchr(text, ' ', length));
      Signal* signal = space ? find_signal(space + 1, length - (space + 1 - text)) : nullptr;
      if (!signal) {
        std::cerr << "FAIL vcd_activity: unparsed line " << lines << ": " << std::string(text, length) << "\n";
        return false;
      }
      assign_vector(*signal, std::string(text + 1, space - text - 1), !restart);
    } else if (head == 'r' || head == 'R') {
      return true;
    } else {
      Signal* signal = find_signal(text + 1, length - 1);
      if (!signal || signal->width != 1) {
        std::cerr << "FAIL vcd_activity: unparsed line " << lines << ": " << std::string(text, length) << "\n";
        return false;
      }
      assign(signal->bits[0], head, !restart);
    }
    return true;
  };
  while (input) {
    input.read(buffer.data(), static_cast<std::streamsize>(buffer.size()));
    const size_t count = static_cast<size_t>(input.gcount());
    size_t begin = 0;
    for (size_t index = 0; index < count; index++) {
      if (buffer[index] != '\n') continue;
      if (!carry.empty()) {
        carry.append(buffer.data() + begin, index - begin);
        if (!handle(carry.data(), carry.size())) return 1;
        carry.clear();
      } else if (!handle(buffer.data() + begin, index - begin)) {
        return 1;
      }
      begin = index + 1;
    }
    carry.append(buffer.data() + begin, count - begin);
  }
  if (!carry.empty() && !handle(carry.data(), carry.size())) return 1;
  set_dumping(false);
  if (dumped == 0) {
    std::cerr << "FAIL vcd_activity: the dump was never on\n";
    return 1;
  }

  // Tables
  for (const Output& output : outputs) {
    if (output.names.empty()) {
      std::cerr << "FAIL vcd_activity: scope " << output.scope << " holds no variable\n";
      return 1;
    }
    std::FILE* file = std::fopen(output.file.c_str(), "w");
    if (!file) {
      std::cerr << "FAIL vcd_activity: cannot write " << output.file << "\n";
      return 1;
    }
    std::fprintf(file, "# duration_ps %llu\n", static_cast<unsigned long long>(dumped));
    std::fprintf(file, "net\ttoggles\thigh_ps\tknown_ps\n");
    for (const auto& entry : output.names) {
      const size_t mark = entry.second.rfind(' ');
      const Signal& signal = *find_signal(entry.second.data(), mark);
      const Bit& bit = signal.bits[std::stoi(entry.second.substr(mark + 1))];
      std::fprintf(file, "%s\t%llu\t%llu\t%llu\n", entry.first.c_str(),
                   static_cast<unsigned long long>(bit.toggles),
                   static_cast<unsigned long long>(bit.high),
                   static_cast<unsigned long long>(bit.known));
    }
    std::fclose(file);
    std::printf("%s: %zu nets, %llu ps\n", output.file.c_str(), output.names.size(),
                static_cast<unsigned long long>(dumped));
  }
  return 0;
}
