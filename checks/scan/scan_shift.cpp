// Flush, pattern and functional hold through every scan chain of a netlist, in several copies at once

#include "Vscan.h"
#include "verilated.h"

#include <algorithm>
#include <bitset>
#include <chrono>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <memory>
#include <regex>
#include <string>
#include <vector>

namespace {

// Widest scan port that the wrappers carry
constexpr int kMaxChains = 128;
using Bits = std::bitset<kMaxChains>;

struct Copy {
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vscan> model;
};

struct Options {
    int chains = 0;
    int flush = 2048;
    int copies = 4;
    int hold = 64;
    std::string report;
    std::string partition_report;
    int partitions = 0;
    int partition_chains = 0;
};

std::vector<Copy> copies;
int faults = 0;

void fault(const char* format, ...) __attribute__((format(printf, 1, 2)));

void fault(const char* format, ...)
{
    va_list args;
    va_start(args, format);
    std::printf("FAULT: ");
    std::vprintf(format, args);
    std::printf("\n");
    va_end(args);
    ++faults;
}

// Chain lines
// The partition's report says "chain N: M flops, ..." and the top's floorplan check
// "chain N (clock): M flops, ...". Any other line that starts with a chain number is a fault.
bool read_report(const std::string& path, std::map<int, int>& lengths)
{
    std::ifstream file(path);
    if (!file) {
        fault("cannot read the scan report %s", path.c_str());
        return false;
    }
    static const std::regex chain_start(R"(^chain [0-9])");
    static const std::regex chain_line(R"(^chain ([0-9]+)(?: \([A-Za-z0-9_]+\))?: ([0-9]+) flops(?:,.*)?$)");
    std::string line;
    int number = 0;
    bool ok = true;
    while (std::getline(file, line)) {
        ++number;
        if (!std::regex_search(line, chain_start)) continue;
        std::smatch match;
        if (!std::regex_match(line, match, chain_line)) {
            fault("%s:%d: chain line not understood: %s", path.c_str(), number, line.c_str());
            ok = false;
            continue;
        }
        const int chain = std::stoi(match[1]);
        if (lengths.count(chain)) {
            fault("%s:%d: chain %d listed twice", path.c_str(), number, chain);
            ok = false;
        }
        lengths[chain] = std::stoi(match[2]);
    }
    if (lengths.empty()) {
        fault("%s lists no chain", path.c_str());
        ok = false;
    }
    return ok;
}

// Port words
void put(Vscan* model, const Bits& bits)
{
    for (int word = 0; word < kMaxChains / 32; ++word) {
        uint32_t value = 0;
        for (int index = 0; index < 32; ++index) {
            if (bits[32 * word + index]) value |= 1u << index;
        }
        model->scan_in[word] = value;
    }
}

Bits get(Vscan* model)
{
    Bits bits;
    for (int word = 0; word < kMaxChains / 32; ++word) {
        const uint32_t value = model->scan_out[word];
        for (int index = 0; index < 32; ++index) bits[32 * word + index] = (value >> index) & 1;
    }
    return bits;
}

Copy make_copy(int rand_reset, int seed)
{
    Copy copy;
    copy.context = std::make_unique<VerilatedContext>();
    copy.context->randReset(rand_reset);
    copy.context->randSeed(seed);
    Verilated::threadContextp(copy.context.get());
    copy.model = std::make_unique<Vscan>(copy.context.get(), "scan");
    copy.model->clk = 0;
    copy.model->scan_en = 1;
    put(copy.model.get(), Bits());
    copy.model->eval();
    return copy;
}

// One clock cycle of one model; returns scan_out after the rising edge
Bits tick(Vscan* model, bool scan_en, const Bits& scan_in)
{
    model->scan_en = scan_en;
    put(model, scan_in);
    model->eval();
    model->clk = 1;
    model->eval();
    const Bits out = get(model);
    model->clk = 0;
    model->eval();
    return out;
}

// One shift cycle in every copy. Returns the first copy's scan_out and sets the bits on which
// the copies disagree.
Bits cycle(const Bits& scan_in, Bits& unknown)
{
    Bits first;
    unknown.reset();
    for (size_t index = 0; index < copies.size(); ++index) {
        const Bits out = tick(copies[index].model.get(), true, scan_in);
        if (index == 0) first = out;
        else unknown |= out ^ first;
    }
    return first;
}

uint32_t xorshift(uint32_t& state)
{
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
}

void usage()
{
    std::fprintf(stderr,
                 "usage: scan_shift --report FILE [--chains N] [--partition-report FILE --partitions N "
                 "--partition-chains N] [--flush CYCLES] [--copies N] [--hold CYCLES]\n");
    std::exit(2);
}

Options parse(int argc, char** argv)
{
    Options options;
    for (int index = 1; index < argc; ++index) {
        const std::string name = argv[index];
        if (index + 1 >= argc) usage();
        const std::string value = argv[++index];
        if (name == "--chains") options.chains = std::atoi(value.c_str());
        else if (name == "--report") options.report = value;
        else if (name == "--partition-report") options.partition_report = value;
        else if (name == "--partitions") options.partitions = std::atoi(value.c_str());
        else if (name == "--partition-chains") options.partition_chains = std::atoi(value.c_str());
        else if (name == "--flush") options.flush = std::atoi(value.c_str());
        else if (name == "--copies") options.copies = std::atoi(value.c_str());
        else if (name == "--hold") options.hold = std::atoi(value.c_str());
        else usage();
    }
    if (options.chains < 0 || options.chains > kMaxChains || options.report.empty() || options.flush < 8
        || options.copies < 2 || options.hold < 1) {
        usage();
    }
    return options;
}

// Functional hold
// Three copies start from one seed, so from one state, macros included. All three load the same
// bits through the chains, then run with scan_en low for some cycles. Copies A and B see
// scan_in at zero, and copy T sees every scan_in bit toggle each cycle, ending high. Unloading
// then compares every chain's contents. A against B shows that the run repeats, and A against
// T that scan_in reaches no flop and no functional output while scan_en is low, which is what
// the multicycle paths from scan_in in functional mode rely on.
struct HoldResult {
    std::vector<int> differs;        // unload cycle of the first difference against T, or -1
    std::vector<int> repeat_differs; // the same against B
    int output_cycle = -1;           // first hold cycle where T's functional outputs differ
    int output_repeat = -1;
};

HoldResult hold_phase(int chains, int unload, int hold_cycles, int seed)
{
    HoldResult result;
    result.differs.assign(chains, -1);
    result.repeat_differs.assign(chains, -1);

    std::vector<Copy> trio;
    for (int index = 0; index < 3; ++index) trio.push_back(make_copy(2, seed));
    Vscan* a = trio[0].model.get();
    Vscan* b = trio[1].model.get();
    Vscan* t = trio[2].model.get();

    // Load
    std::vector<uint32_t> state(chains);
    for (int chain = 0; chain < chains; ++chain) state[chain] = 0x2545f491u * static_cast<uint32_t>(chain + 7 + seed);
    for (int step = 0; step < unload; ++step) {
        Bits in;
        for (int chain = 0; chain < chains; ++chain) in[chain] = (xorshift(state[chain]) >> 9) & 1;
        for (auto& copy : trio) tick(copy.model.get(), true, in);
    }

    // Hold
    Bits ones;
    for (int chain = 0; chain < chains; ++chain) ones[chain] = true;
    for (int step = 0; step < hold_cycles; ++step) {
        const bool high = (hold_cycles - 1 - step) % 2 == 0;
        tick(a, false, Bits());
        tick(b, false, Bits());
        tick(t, false, high ? ones : Bits());
        if (a->functional != b->functional && result.output_repeat < 0) result.output_repeat = step + 1;
        if (a->functional != t->functional && result.output_cycle < 0) result.output_cycle = step + 1;
    }

    // Unload
    // The first comparison is before any shift, when scan_out shows each chain's last flop.
    for (auto& copy : trio) {
        copy.model->scan_en = 1;
        put(copy.model.get(), Bits());
        copy.model->eval();
    }
    for (int step = 0; step <= unload; ++step) {
        const Bits out_a = step ? tick(a, true, Bits()) : get(a);
        const Bits out_b = step ? tick(b, true, Bits()) : get(b);
        const Bits out_t = step ? tick(t, true, Bits()) : get(t);
        for (int chain = 0; chain < chains; ++chain) {
            if (out_a[chain] != out_b[chain] && result.repeat_differs[chain] < 0) result.repeat_differs[chain] = step;
            if (out_a[chain] != out_t[chain] && result.differs[chain] < 0) result.differs[chain] = step;
        }
    }
    return result;
}

}  // namespace

int main(int argc, char** argv)
{
    const Options options = parse(argc, argv);

    // Chain count
    // The wrapper reports how many chains the netlist has, and --chains, where given, must agree.
    Copy probe = make_copy(0, 1);
    const int chains = probe.model->chains;
    probe.model.reset();
    if (chains < 1 || chains > kMaxChains) {
        std::printf("SCAN SHIFT FAIL: the wrapper gives %d chains\n", chains);
        return 1;
    }
    if (options.chains && options.chains != chains) {
        std::printf("SCAN SHIFT FAIL: --chains %d, but the netlist has %d\n", options.chains, chains);
        return 1;
    }
    Bits mask;
    for (int chain = 0; chain < chains; ++chain) mask[chain] = true;

    // Expected lengths
    // A top chain that runs through a partition and that the top's report leaves out takes the
    // length of that partition chain.
    std::map<int, int> reported;
    std::map<int, int> partition_reported;
    read_report(options.report, reported);
    if (!options.partition_report.empty()) read_report(options.partition_report, partition_reported);
    std::vector<int> expected(chains, 0);
    for (const auto& entry : reported) {
        if (entry.first >= chains) fault("report lists chain %d, but the netlist has %d", entry.first, chains);
    }
    for (int chain = 0; chain < chains; ++chain) {
        const int through = options.partitions * options.partition_chains;
        if (reported.count(chain)) {
            expected[chain] = reported[chain];
        } else if (chain < through && partition_reported.count(chain % options.partition_chains)) {
            expected[chain] = partition_reported[chain % options.partition_chains];
        } else {
            fault("no reported length for chain %d", chain);
        }
        if (reported.count(chain) && expected[chain] < 1) fault("chain %d is reported empty", chain);
    }
    if (faults) {
        std::printf("SCAN SHIFT FAIL: the reports do not give every chain's length\n");
        return 1;
    }
    int longest = 0;
    for (int length : expected) longest = std::max(longest, length);

    // Copies
    // A two-state simulator has no X, so we run copies that start from all zeros, all ones and
    // random states. A scan_out bit on which they disagree depends on unknown state and counts
    // as an X. Each copy is built under its own context, because the start state is drawn from
    // the context that is current while the model is constructed.
    const auto start = std::chrono::steady_clock::now();
    for (int index = 0; index < options.copies; ++index) {
        copies.push_back(make_copy(index < 2 ? index : 2, index < 2 ? 1 : index - 1));
    }

    // Flush with zeros
    Bits unknown;
    Bits out;
    for (int step = 0; step < options.flush; ++step) out = cycle(Bits(), unknown);
    std::vector<int> parity(chains, 0);
    std::vector<bool> broken(chains, false);
    for (int chain = 0; chain < chains; ++chain) {
        parity[chain] = out[chain];
        if (unknown[chain]) {
            fault("chain %d: scan_out is X after %d zeros", chain, options.flush);
            broken[chain] = true;
        }
    }

    // Flush with ones
    // The step from zeros to ones reaches scan_out after exactly as many cycles as the chain
    // has flops, and the level it leaves behind gives the chain's inversion.
    std::vector<int> measured(chains, 0);
    std::vector<int> first_x(chains, -1);
    std::vector<int> fell_back(chains, -1);
    for (int step = 0; step < options.flush; ++step) {
        out = cycle(mask, unknown);
        for (int chain = 0; chain < chains; ++chain) {
            if (unknown[chain] && first_x[chain] < 0) first_x[chain] = step + 1;
            if (!measured[chain]) {
                if (out[chain] != parity[chain]) measured[chain] = step + 1;
            } else if (out[chain] == parity[chain] && fell_back[chain] < 0) {
                fell_back[chain] = step + 1;
            }
        }
    }
    for (int chain = 0; chain < chains; ++chain) {
        if (broken[chain]) continue;
        if (first_x[chain] >= 0) {
            fault("chain %d: scan_out is X in flush cycle %d", chain, first_x[chain]);
        } else if (!measured[chain]) {
            fault("chain %d: a one never reaches scan_out within %d cycles", chain, options.flush);
        } else if (fell_back[chain] >= 0) {
            fault("chain %d: scan_out falls back in flush cycle %d", chain, fell_back[chain]);
        } else if (measured[chain] != expected[chain]) {
            fault("chain %d: flush gives %d flops, the report %d", chain, measured[chain], expected[chain]);
        }
    }

    // Pattern
    // Each chain gets 0011 and then its own pseudo-random bits, longer than the longest chain
    // and then as long again, so that every pattern bit leaves every chain.
    const int cycles = 2 * longest + 64;
    std::vector<std::vector<uint8_t>> sent(chains, std::vector<uint8_t>(cycles, 0));
    for (int chain = 0; chain < chains; ++chain) {
        uint32_t state = 0x9e3779b9u ^ (0x85ebca6bu * static_cast<uint32_t>(chain + 1));
        for (int step = 0; step < cycles; ++step) {
            sent[chain][step] = step < 4 ? (step >= 2) : (xorshift(state) >> 7) & 1;
        }
    }
    std::vector<Bits> seen(cycles);
    std::vector<Bits> seen_unknown(cycles);
    for (int step = 0; step < cycles; ++step) {
        Bits scan_in;
        for (int chain = 0; chain < chains; ++chain) scan_in[chain] = sent[chain][step];
        seen[step] = cycle(scan_in, seen_unknown[step]);
    }

    std::vector<std::string> verdict(chains, "pass");
    for (int chain = 0; chain < chains; ++chain) {
        const int length = expected[chain];
        const int inversion = parity[chain];
        int wrong = 0;
        int first_wrong = -1;
        int first_unknown = -1;
        for (int step = 0; step < cycles; ++step) {
            const int want = step >= length - 1 ? sent[chain][step - length + 1] ^ inversion : 1 ^ inversion;
            if (seen_unknown[step][chain] && first_unknown < 0) first_unknown = step;
            if (seen[step][chain] != want) {
                if (first_wrong < 0) first_wrong = step;
                ++wrong;
            }
        }
        if (first_unknown >= 0) {
            fault("chain %d: scan_out is X in pattern cycle %d", chain, first_unknown + 1);
            verdict[chain] = "X";
        }
        if (!wrong) continue;
        verdict[chain] = "wrong";
        fault("chain %d: %d of %d bits wrong, the first in pattern cycle %d", chain, wrong, cycles, first_wrong + 1);
        // Where the pattern does come out, if anywhere
        int found = -1;
        int found_inversion = 0;
        for (int delay = 1; delay + 64 <= cycles && found < 0; ++delay) {
            for (int flip = 0; flip < 2 && found < 0; ++flip) {
                bool match = true;
                for (int step = delay - 1; step < cycles && match; ++step) {
                    match = seen[step][chain] == (sent[chain][step - delay + 1] ^ flip);
                }
                if (match) {
                    found = delay;
                    found_inversion = flip;
                }
            }
        }
        if (found < 0) {
            std::printf("       chain %d never shows the pattern at scan_out\n", chain);
        } else {
            std::printf("       chain %d shows the pattern after %d cycles, %s\n", chain, found,
                        found_inversion ? "inverted" : "not inverted");
        }
    }
    copies.clear();

    // Functional hold, once for a single cycle and once for the longer run
    std::vector<std::string> hold_verdict(chains, "pass");
    const int unload = longest + 8;
    const int holds[2] = {1, options.hold};
    for (int run = 0; run < 2; ++run) {
        const HoldResult result = hold_phase(chains, unload, holds[run], 11 + run);
        if (result.output_repeat >= 0) {
            fault("hold of %d cycles: functional outputs of two equal copies differ in cycle %d", holds[run],
                  result.output_repeat);
        }
        if (result.output_cycle >= 0) {
            fault("hold of %d cycles: functional outputs follow scan_in from cycle %d", holds[run], result.output_cycle);
        }
        for (int chain = 0; chain < chains; ++chain) {
            if (result.repeat_differs[chain] >= 0) {
                fault("chain %d: hold of %d cycles does not repeat in two equal copies (unload cycle %d)", chain,
                      holds[run], result.repeat_differs[chain]);
                hold_verdict[chain] = "unsteady";
            } else if (result.differs[chain] >= 0) {
                fault("chain %d: hold of %d cycles with scan_en low takes scan_in, flop %d from scan_in differs", chain,
                      holds[run], expected[chain] - 1 - result.differs[chain]);
                hold_verdict[chain] = "takes scan_in";
            }
        }
    }
    const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();

    // Summary
    std::printf("\nchain  report  flush  inversion  pattern  hold\n");
    for (int chain = 0; chain < chains; ++chain) {
        const std::string flush = measured[chain] ? std::to_string(measured[chain]) : "-";
        const char* inversion = broken[chain] ? "X" : parity[chain] ? "odd" : "even";
        std::printf("%5d  %6d  %5s  %9s  %7s  %s\n", chain, expected[chain], flush.c_str(), inversion,
                    verdict[chain].c_str(), hold_verdict[chain].c_str());
    }
    std::printf("\n%d copies, %d flush cycles, %d pattern cycles; holds of 1 and %d cycles with scan_en low in "
                "three copies; %.1f s of simulation\n",
                options.copies, 2 * options.flush, cycles, options.hold, seconds);
    if (faults) {
        std::printf("SCAN SHIFT FAIL: %d faults\n", faults);
        return 1;
    }
    std::printf("SCAN SHIFT PASS: %d chains\n", chains);
    return 0;
}
