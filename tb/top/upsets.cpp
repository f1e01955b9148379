// Upset injection of the top-level benches
#include "upsets.hpp"

#include <algorithm>
#include <array>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "svdpi.h"
#include "verilated.h"
#include "verilated_syms.h"

namespace upsets {
namespace {

enum Unit { unit_ddc, unit_demod, unit_decoder, unit_modulator, unit_control, unit_port, unit_top, units };
const std::array<const char*, units> unit_names = {"down-converters", "demodulators", "decoders", "modulators",
                                                   "control", "sample port", "top"};
const std::array<const char*, units> unit_keys = {"ddc", "demod", "decoder", "modulator", "control", "port", "top"};
const std::array<const char*, domains> domain_names = {"rx", "dsp", "loop", "ctrl"};

// Demodulator loop state and filter state, by variable name
const std::set<std::string> loop_vars = {"tau",     "step",    "timing_integral", "phase",    "freq",
                                         "lock_acc", "amp_acc", "lock_count",      "tracking", "lock"};
const std::set<std::string> demod_filter_vars = {"recent", "older", "acc_i", "acc_q", "y_i",  "y_q",  "h0_i",
                                                 "h1_i",   "h2_i",  "h0_q",  "h1_q",  "h2_q", "x0_i", "x0_q"};
const std::set<std::string> ddc_filter_vars = {"phase_acc", "integ_new", "integ_old", "comb_new", "comb_old",
                                               "comb_out",  "line",      "acc_i",     "acc_q"};

// One flop of one copy, or one protected RAM
struct CopyBit {
    uint8_t* byte;
    uint8_t mask;
    int unit;
    int domain;
    std::string name;
    size_t copy_at;
};

struct ProtectedRam {
    const VerilatedVar* var;
    const VerilatedVar* corrected;
    std::string name;
    int unit;
    int domain;
    std::set<int> words_hit;
    uint32_t count_seen = 0;
    long corrected_before = 0;
};

// One bit of a single register outside the copies
struct Site {
    uint8_t* byte;
    uint8_t mask;
    int domain;
    std::string kind;
    std::string group;
    std::string name;
};

struct DomainWalk {
    std::vector<int> order;
    size_t first = 0;
    size_t count = 0;
    size_t next = 0;
    long flips = 0;
    std::vector<int> rams;
    size_t next_ram = 0;
};

struct Injection {
    bool active = false;
    bool listed = false;
    bool traffic = false;
    int ram_every = 16;
    std::vector<CopyBit> bits;
    std::vector<int> hit;
    std::vector<int> traffic_hit;
    std::vector<ProtectedRam> rams;
    std::vector<Site> sites;
    std::array<DomainWalk, domains> walk;
    std::array<long, units> unit_bits{};
    std::array<long, units> unit_flips{};
    std::array<long, units> unit_ram_flips{};
    std::vector<std::string> unplaced;
    std::mt19937_64 random;
    bool double_done = false;
    std::string record;
    bool pairs = false;
    std::vector<int> sibling;
    bool every_unit = false;

    // segment runs of single registers
    bool sites_on = false;
    std::vector<int> site_order;
    size_t site_next = 0;
    std::vector<SiteFlip> site_log;
};

Injection injection;
Hooks hooks;
int own_passed = 0;
int own_failed = 0;

double now_us() {
    const VerilatedContext* context = Verilated::threadContextp();
    return static_cast<double>(context->time()) * std::pow(10.0, context->timeprecision() + 6);
}

void check(bool ok, const std::string& what) {
    if (hooks.check) {
        hooks.check(ok, what);
        return;
    }
    ok ? ++own_passed : ++own_failed;
    std::printf("%s: %s %s\n", hooks.prefix.c_str(), ok ? "ok  " : "FAIL", what.c_str());
}

// Place a scope below the design top in its unit and clock domain
bool place(const std::string& path, int& unit, int& domain) {
    const std::string base = path.substr(0, path.find_first_of(".["));
    static const std::map<std::string, std::pair<int, int>> places = {
        {"g_ddc", {unit_ddc, domain_dsp}},         {"g_demod", {unit_demod, domain_loop}},
        {"g_dec", {unit_decoder, domain_loop}},    {"g_mod", {unit_modulator, domain_dsp}},
        {"ctrl", {unit_control, domain_ctrl}},     {"port", {unit_port, domain_rx}},
        {"dsp_reset", {unit_top, domain_dsp}},     {"dsp_datapath", {unit_top, domain_dsp}},
        {"dsp_fanout", {unit_top, domain_dsp}},    {"distribute", {unit_top, domain_dsp}},
        {"loop_reset", {unit_top, domain_loop}},   {"loop_datapath", {unit_top, domain_loop}},
        {"loop_fanout", {unit_top, domain_loop}},  {"hold_sync", {unit_top, domain_loop}},
        {"ctrl_reset", {unit_top, domain_ctrl}},   {"rx_reset", {unit_top, domain_rx}},
        {"rx_cfg_reset", {unit_top, domain_rx}},   {"rx_fanout", {unit_top, domain_rx}},
        {"dsp_fanout_reset", {unit_top, domain_dsp}}, {"distribute_reset", {unit_top, domain_dsp}},
        {"loop_fanout_reset", {unit_top, domain_loop}}, {"hold_reset", {unit_top, domain_loop}},
        {"hold_vote", {unit_top, domain_loop}},    {"pn_ok_vote", {unit_top, domain_rx}},
        {"slip_vote", {unit_top, domain_rx}},
    };
    const auto found = places.find(base);
    if (found == places.end()) return false;
    unit = found->second.first;
    domain = found->second.second;
    return true;
}

// Find the copy number in a copy cell's path (tmr_copyK) or in a generate
// block over the three copies (g_name[K]), giving its position or npos
size_t copy_digit(const std::string& path) {
    for (const char* copy : {"tmr_copy0", "tmr_copy1", "tmr_copy2"}) {
        const size_t at = path.find(copy);
        if (at != std::string::npos && (at == 0 || path[at - 1] == '.')) return at + 8;
    }
    const size_t last = path.rfind('.') == std::string::npos ? 0 : path.rfind('.') + 1;
    const size_t size = path.size();
    if (path.compare(last, 2, "g_") == 0 && size >= last + 5 && path[size - 3] == '[' && path[size - 1] == ']' &&
        path[size - 2] >= '0' && path[size - 2] <= '2')
        return size - 2;
    return std::string::npos;
}

// Add every bit of a variable, element by element for an array, as a site
void add_sites(const VerilatedVar& var, const std::string& label, int domain, const std::string& kind,
               const std::string& group) {
    const int width = static_cast<int>(var.entBits());
    const int elements = var.udims() == 1 ? var.elements(1) : 1;
    for (int element = 0; element < elements; ++element) {
        auto* data = static_cast<uint8_t*>(var.datap());
        std::string name = label;
        if (var.udims() == 1) {
            data = static_cast<uint8_t*>(var.datapAdjustIndex(var.datap(), 1, element + var.low(1)));
            name += "[" + std::to_string(element + var.low(1)) + "]";
        }
        for (int bit = 0; bit < width; ++bit)
            injection.sites.push_back({data + bit / 8, static_cast<uint8_t>(1u << (bit % 8)), domain, kind, group,
                                       name + "[" + std::to_string(bit) + "]"});
    }
}

// List every copy flop, protected RAM and single register that the access file made public
void list_targets() {
    if (injection.listed) return;
    injection.listed = true;
    const std::string top = ".dut.";
    std::map<std::string, const VerilatedScope*> scopes;
    for (const auto& entry : *Verilated::scopeNameMap()) scopes[entry.first] = entry.second;

    for (const auto& [name, scope] : scopes) {
        const size_t at = name.find(top);
        if (at == std::string::npos || !scope->varsp()) continue;
        const std::string path = name.substr(at + top.size());
        int unit = 0, domain = 0;

        // Take a dpram directly inside an ecc_ram as a protected RAM, the
        // ecc_ram being known by its public error count. The count bank holds
        // its array and its count in one scope.
        const auto parent = scopes.find(name.substr(0, name.rfind('.')));
        const VerilatedVar* mem = scope->varFind("mem");
        const VerilatedVar* count = scope->varFind("corrected_count");
        if (mem && !count && parent != scopes.end()) count = parent->second->varFind("corrected_count");
        if (mem && count) {
            if (!place(path, unit, domain)) {
                injection.unplaced.push_back(path);
                continue;
            }
            injection.rams.push_back({mem, count, path, unit, domain, {}, 0, 0});
            continue;
        }

        const size_t copy_at = copy_digit(path);
        if (copy_at == std::string::npos) {
            // the register after an output voter is its only public variable
            const VerilatedVar* voted = scope->varFind("q");
            if (voted && voted->isPublicRW() && scope->varsp()->size() == 1) {
                if (!place(path, unit, domain)) {
                    injection.unplaced.push_back(path);
                    continue;
                }
                add_sites(*voted, path + ".q", domain, "voted", path);
                continue;
            }

            // loop and filter state of the demodulators and down-converters
            if (!place(path, unit, domain) || (unit != unit_demod && unit != unit_ddc)) continue;
            for (const auto& [var_name, var] : *scope->varsp()) {
                if (!var.isPublicRW()) continue;
                const bool loop = unit == unit_demod && loop_vars.count(var_name);
                const bool filter = unit == unit_demod ? demod_filter_vars.count(var_name) > 0
                                                       : ddc_filter_vars.count(var_name) > 0;
                if (loop || filter)
                    add_sites(var, path + "." + var_name, domain, loop ? "loop" : "filter",
                              std::string(unit == unit_demod ? "demod " : "ddc ") + var_name);
            }
            continue;
        }
        if (!place(path, unit, domain)) {
            injection.unplaced.push_back(path);
            continue;
        }
        for (const auto& [var_name, var] : *scope->varsp()) {
            if (var.udims() != 0 || !var.isPublicRW()) continue;
            auto* data = static_cast<uint8_t*>(var.datap());
            const int width = static_cast<int>(var.entBits());
            for (int bit = 0; bit < width; ++bit)
                injection.bits.push_back({data + bit / 8, static_cast<uint8_t>(1u << (bit % 8)), unit, domain,
                                          path + "." + var_name + "[" + std::to_string(bit) + "]", copy_at});
        }
    }
}

// Flip one bit in a random word of the domain's next protected RAM, never a word twice
void flip_ram(DomainWalk& walk) {
    if (walk.rams.empty()) return;
    ProtectedRam& ram = injection.rams[walk.rams[walk.next_ram++ % walk.rams.size()]];
    const int depth = ram.var->elements(1);
    if (static_cast<int>(ram.words_hit.size()) >= depth / 2) return;
    int word = 0;
    do word = static_cast<int>(injection.random() % depth);
    while (ram.words_hit.count(word));
    ram.words_hit.insert(word);
    const int bit = static_cast<int>(injection.random() % ram.var->entBits());
    auto* data = static_cast<uint8_t*>(ram.var->datapAdjustIndex(ram.var->datap(), 1, word + ram.var->low(1)));

    // The planted fault flips a spare word instead, as a flip that misses the array would.
    static uint8_t spare[8];
    if (hooks.plant == "ram_miss") data = spare;
    data[bit / 8] ^= static_cast<uint8_t>(1u << (bit % 8));
    ++injection.unit_ram_flips[ram.unit];
}

// Flip the same bit of copies 0 and 1 of a modulator 0 frequency bit, which the vote cannot mask
bool flip_double() {
    const std::string path = "g_mod[0].up.frequency_reg.value.tmr_copy";
    const std::string var = ".state[24]";
    int flipped = 0;
    for (const CopyBit& target : injection.bits)
        if (target.name == path + "0" + var || target.name == path + "1" + var) {
            *target.byte ^= target.mask;
            ++flipped;
        }
    std::printf("%s: at %.1f us planted double upset on %s{0,1}%s, %d copies flipped\n", hooks.prefix.c_str(),
                now_us(), path.c_str(), var.c_str(), flipped);
    return flipped == 2;
}

// Read the scrubber's count of corrected words, which a reset clears
uint32_t corrected(const ProtectedRam& ram) {
    const auto* data = static_cast<const uint8_t*>(ram.corrected->datap());
    uint32_t value = 0;
    for (uint32_t bit = 0; bit < ram.corrected->entBits() && bit < 32; ++bit)
        value |= static_cast<uint32_t>((data[bit / 8] >> (bit % 8)) & 1u) << bit;
    return value;
}

// Add up a scrubber's count across the datapath resets that clear it. A
// one-bit count toggles at every find and is read at every clock, so each
// change is one find.
long corrected_total(ProtectedRam& ram) {
    const uint32_t count = corrected(ram);
    if (ram.corrected->entBits() == 1) {
        if (count != ram.count_seen) ++ram.corrected_before;
        ram.count_seen = count;
        return ram.corrected_before;
    }
    if (count < ram.count_seen) ram.corrected_before += ram.count_seen;
    ram.count_seen = count;
    return ram.corrected_before + count;
}

// Flips so far per unit, or at the end the distinct bits against the total
void print_upsets(bool final) {
    const char* prefix = hooks.prefix.c_str();
    long flips = 0, rams = 0;
    for (int unit = 0; unit < units; ++unit) {
        flips += injection.unit_flips[unit];
        rams += injection.unit_ram_flips[unit];
    }
    if (!final) {
        std::printf("%s: upsets: %ld copy flips (", prefix, flips);
        for (int unit = 0; unit < units; ++unit)
            std::printf("%s%s %ld", unit ? ", " : "", unit_names[unit], injection.unit_flips[unit]);
        std::printf("), %ld RAM words\n", rams);
        return;
    }
    std::array<long, units> distinct{};
    long in_traffic = 0;
    for (size_t index = 0; index < injection.bits.size(); ++index) {
        distinct[injection.bits[index].unit] += injection.hit[index] > 0;
        in_traffic += injection.traffic_hit[index] > 0;
    }
    long covered = 0;
    for (int unit = 0; unit < units; ++unit) {
        covered += distinct[unit];
        std::printf("%s: upsets: %-15s %6ld of %6ld copy bits flipped (%5.1f %%), %6ld flips, %4ld RAM words\n",
                    prefix, unit_names[unit], distinct[unit], injection.unit_bits[unit],
                    injection.unit_bits[unit] ? 100.0 * distinct[unit] / injection.unit_bits[unit] : 0.0,
                    injection.unit_flips[unit], injection.unit_ram_flips[unit]);
    }
    for (ProtectedRam& ram : injection.rams)
        std::printf("%s: upsets: RAM %s: %zu words flipped, %ld corrected by the scrubber\n", prefix,
                    ram.name.c_str(), ram.words_hit.size(), corrected_total(ram));
    std::printf("%s: upsets: %ld of %zu copy bits flipped (%.1f %%), %ld of them during traffic, %ld flips, %ld RAM "
                "words\n", prefix, covered, injection.bits.size(),
                injection.bits.empty() ? 0.0 : 100.0 * covered / injection.bits.size(), in_traffic, flips, rams);

    // write the flips of every bit and RAM for merging runs
    if (injection.record.empty()) return;
    FILE* file = std::fopen(injection.record.c_str(), "w");
    if (!file) {
        check(false, "upsets: record " + injection.record + " written");
        return;
    }
    for (size_t index = 0; index < injection.bits.size(); ++index)
        std::fprintf(file, "bit %d %s %s %d\n", injection.hit[index], unit_keys[injection.bits[index].unit],
                     injection.bits[index].name.c_str(), injection.traffic_hit[index]);
    for (ProtectedRam& ram : injection.rams)
        std::fprintf(file, "ram %zu %s %s %ld\n", ram.words_hit.size(), unit_keys[ram.unit], ram.name.c_str(),
                     corrected_total(ram));
    std::fclose(file);
    std::printf("%s: upsets: record written to %s\n", prefix, injection.record.c_str());
}

}  // namespace

void bind(const Hooks& given) { hooks = given; }

bool active() { return injection.active; }

void traffic(bool on) { injection.traffic = on; }

void progress() {
    if (injection.active) print_upsets(false);
}

void finish() {
    if (!injection.active) return;
    print_upsets(true);
    long rams = 0, fixed = 0;
    for (long count : injection.unit_ram_flips) rams += count;
    for (ProtectedRam& ram : injection.rams) fixed += corrected_total(ram);
    check(injection.every_unit && !injection.bits.empty() && injection.unplaced.empty(),
          "upsets: copy bits listed in every unit, " + std::to_string(injection.unplaced.size()) +
              " copies without a unit or clock");

    // A flipped word that the scrubbers never count would mean the flips miss the arrays.
    check((rams > 0 && fixed > 0) || injection.ram_every == 0,
          "upsets: " + std::to_string(rams) + " RAM words flipped in " + std::to_string(injection.rams.size()) +
              " protected RAMs, " + std::to_string(fixed) + " corrected by the scrubbers");
}

bool sites_active() { return injection.sites_on; }

const std::vector<SiteFlip>& site_flips() { return injection.site_log; }

}  // namespace upsets

using namespace upsets;

extern "C" {

// Build the shuffled walk of every domain's copy bits
void tbm_inject_start(int period, int seed, int parts, int part, int ram_every, const char* record,
                      const char* only, unsigned char pairs) {
    const char* prefix = hooks.prefix.c_str();
    injection.active = true;
    injection.record = record;
    injection.pairs = pairs != 0;
    if (parts < 1 || part < 0 || part >= parts || period < 1) {
        check(false, "upsets: part " + std::to_string(part) + " of " + std::to_string(parts) + " and period " +
                         std::to_string(period) + " are out of range");
        parts = 1;
        part = 0;
    }
    injection.ram_every = ram_every;
    injection.random.seed(static_cast<uint64_t>(seed) * 7919 + 17);
    list_targets();
    std::set<int> listed_units;
    for (const CopyBit& target : injection.bits) listed_units.insert(target.unit);
    injection.every_unit = static_cast<int>(listed_units.size()) == units;

    // keep only the bits whose name holds the given text
    if (only[0]) {
        std::vector<CopyBit> kept;
        for (const CopyBit& target : injection.bits)
            if (target.name.find(only) != std::string::npos) kept.push_back(target);
        injection.bits.swap(kept);
        std::printf("%s: upsets: %zu copy bits named with '%s' kept\n", prefix, injection.bits.size(), only);
    }

    // find the same bit in the next copy
    if (injection.pairs) {
        std::map<std::string, int> by_name;
        for (size_t index = 0; index < injection.bits.size(); ++index)
            by_name[injection.bits[index].name] = static_cast<int>(index);
        for (const CopyBit& target : injection.bits) {
            std::string name = target.name;
            const size_t at = target.copy_at;
            name[at] = static_cast<char>('0' + (name[at] - '0' + 1) % 3);
            const auto found = by_name.find(name);
            injection.sibling.push_back(found == by_name.end() ? -1 : found->second);
        }
        std::printf("%s: upsets: every flip also flips the same bit of the next copy\n", prefix);
    }
    injection.hit.assign(injection.bits.size(), 0);
    injection.traffic_hit.assign(injection.bits.size(), 0);
    for (size_t index = 0; index < injection.bits.size(); ++index) {
        const CopyBit& target = injection.bits[index];
        injection.walk[target.domain].order.push_back(static_cast<int>(index));
        ++injection.unit_bits[target.unit];
    }
    for (size_t index = 0; index < injection.rams.size(); ++index)
        injection.walk[injection.rams[index].domain].rams.push_back(static_cast<int>(index));

    // Each part walks its own slice of one shuffle, so parts with one seed cover the list together.
    for (DomainWalk& walk : injection.walk) {
        std::shuffle(walk.order.begin(), walk.order.end(), injection.random);
        const size_t size = walk.order.size();
        walk.first = size * static_cast<size_t>(part) / static_cast<size_t>(parts);
        walk.count = size * static_cast<size_t>(part + 1) / static_cast<size_t>(parts) - walk.first;
    }
    injection.random.seed(static_cast<uint64_t>(seed) * 104729 + static_cast<uint64_t>(part));

    for (int unit = 0; unit < units; ++unit) {
        long rams = 0;
        for (const ProtectedRam& ram : injection.rams) rams += ram.unit == unit;
        std::printf("%s: upsets: %-15s %6ld copy bits, %2ld protected RAMs\n", prefix, unit_names[unit],
                    injection.unit_bits[unit], rams);
    }
    for (int domain = 0; domain < domains; ++domain)
        std::printf("%s: upsets: %-4s domain %6zu copy bits, part %d of %d walks %zu\n", prefix,
                    domain_names[domain], injection.walk[domain].order.size(), part + 1, parts,
                    injection.walk[domain].count);
    for (const std::string& path : injection.unplaced)
        std::printf("%s: upsets: no unit or clock known for %s\n", prefix, path.c_str());
    std::printf("%s: upsets: %zu copy bits and %zu protected RAMs listed, a copy flip every %d cycles of "
                "each clock, a RAM word flip every %d of them\n", prefix, injection.bits.size(),
                injection.rams.size(), period, ram_every);
    std::fflush(stdout);
}

// Flip the next copy bit of a domain, called on the falling edge of its clock
void tbm_inject(int domain) {
    DomainWalk& walk = injection.walk[domain];
    for (int ram : walk.rams) corrected_total(injection.rams[ram]);
    if (walk.count == 0) return;
    if (hooks.plant == "double_upset" && domain == domain_dsp && injection.traffic && !injection.double_done) {
        injection.double_done = true;
        check(flip_double(), "planted double upset reached both copies");
        return;
    }
    const int index = walk.order[walk.first + walk.next % walk.count];
    ++walk.next;
    CopyBit& target = injection.bits[index];
    *target.byte ^= target.mask;
    if (injection.pairs && injection.sibling[index] >= 0) {
        const CopyBit& other = injection.bits[injection.sibling[index]];
        *other.byte ^= other.mask;
    }
    ++injection.hit[index];
    if (injection.traffic) ++injection.traffic_hit[index];
    ++injection.unit_flips[target.unit];
    ++walk.flips;
    if (injection.ram_every > 0 && walk.flips % injection.ram_every == 0) flip_ram(walk);
}

void tbm_inject_progress() { progress(); }

// Final figures for a bench without a model side, giving the failed checks
int tbm_inject_finish() {
    finish();
    std::printf("%s: upsets: %d passed, %d failed\n", hooks.prefix.c_str(), own_passed, own_failed);
    std::fflush(stdout);
    return own_failed;
}

void tbm_inject_prefix(const char* prefix) { hooks.prefix = prefix; }

// Choose the single registers of one kind (voted, loop or filter) for a
// segment run. The loop and filter kinds take demodulator and down-converter
// unit only. A sample of 0 keeps every bit, a negative one a random bit of
// each register, and a positive one that many random bits.
int tbm_sites_start(const char* kind, int unit, int sample, int seed, int parts, int part) {
    const char* prefix = hooks.prefix.c_str();
    list_targets();
    injection.sites_on = true;
    const std::string wanted = kind;
    const std::string demod_path = "g_demod[" + std::to_string(unit) + "].";
    const std::string ddc_path = "g_ddc[" + std::to_string(unit) + "].";
    std::vector<int> chosen;
    std::map<std::string, std::vector<int>> by_group;
    for (size_t index = 0; index < injection.sites.size(); ++index) {
        const Site& site = injection.sites[index];
        if (site.kind != wanted) continue;
        if (wanted != "voted" && site.name.compare(0, demod_path.size(), demod_path) != 0 &&
            site.name.compare(0, ddc_path.size(), ddc_path) != 0)
            continue;
        by_group[site.group].push_back(static_cast<int>(index));
    }
    std::mt19937_64 random(static_cast<uint64_t>(seed) * 6151 + 3);
    long listed = 0;
    for (auto& [group, members] : by_group) {
        listed += static_cast<long>(members.size());
        if (sample < 0) chosen.push_back(members[random() % members.size()]);
        else chosen.insert(chosen.end(), members.begin(), members.end());
    }
    std::shuffle(chosen.begin(), chosen.end(), random);
    if (sample > 0 && static_cast<size_t>(sample) < chosen.size()) chosen.resize(static_cast<size_t>(sample));

    // one slice per part, in the shuffled order
    if (parts < 1 || part < 0 || part >= parts) {
        check(false, "sites: part " + std::to_string(part) + " of " + std::to_string(parts) + " is out of range");
        parts = 1;
        part = 0;
    }
    const size_t first = chosen.size() * static_cast<size_t>(part) / static_cast<size_t>(parts);
    const size_t last = chosen.size() * static_cast<size_t>(part + 1) / static_cast<size_t>(parts);
    injection.site_order.assign(chosen.begin() + static_cast<long>(first), chosen.begin() + static_cast<long>(last));
    std::printf("%s: sites: %ld %s bits in %zu registers listed, %zu chosen, part %d of %d flips %zu\n", prefix,
                listed, kind, by_group.size(), chosen.size(), part + 1, parts, injection.site_order.size());
    for (const std::string& path : injection.unplaced)
        std::printf("%s: sites: no unit or clock known for %s\n", prefix, path.c_str());
    check(listed > 0 && injection.unplaced.empty(),
          "sites: " + std::to_string(listed) + " " + wanted + " bits listed, " +
              std::to_string(injection.unplaced.size()) + " registers without a unit or clock");
    std::fflush(stdout);
    return static_cast<int>(injection.site_order.size());
}

// Clock domain of the next site, or -1 when the list is done
int tbm_site_domain() {
    if (injection.site_next >= injection.site_order.size()) return -1;
    return injection.sites[injection.site_order[injection.site_next]].domain;
}

// Flip the next site on the falling edge of its clock, or only log it in a golden run
void tbm_site_flip(unsigned char dry) {
    if (injection.site_next >= injection.site_order.size()) return;
    const Site& site = injection.sites[injection.site_order[injection.site_next]];
    if (!dry) *site.byte ^= site.mask;
    injection.site_log.push_back({static_cast<int>(injection.site_next), now_us(), site.domain, site.kind, site.group,
                                  site.name, dry != 0});
    std::printf("%s: at %.2f us site %zu %s %s\n", hooks.prefix.c_str(), now_us(), injection.site_next,
                dry ? "logged, not flipped," : "flipped", site.name.c_str());
    ++injection.site_next;
}

}  // extern "C"
