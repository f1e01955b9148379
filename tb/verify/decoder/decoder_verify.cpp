// Decoder verification bench
#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdarg>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <memory>
#include <random>
#include <stdexcept>
#include <string>
#include <vector>

#include "Vdecoder.h"
#include "../../common/bench_coverage.hpp"
#include "Vdecoder___024root.h"
#include "modem/decoder.hpp"
#include "modem/secded.hpp"
#include "verilated.h"

using namespace modem;

namespace {

// Register offsets
constexpr unsigned reg_control = 0x00, reg_rows = 0x01, reg_scale = 0x02, reg_acquire = 0x03;
constexpr unsigned reg_flywheel = 0x04, reg_command = 0x05, reg_status = 0x10;
constexpr unsigned reg_frames_good = 0x11, reg_frames_bad = 0x12, reg_frames_dropped = 0x13;
constexpr unsigned reg_acquisitions = 0x14, reg_sync_losses = 0x15, reg_symbols_lost = 0x16;
constexpr unsigned reg_ber_bits = 0x17, reg_ber_errors = 0x18, reg_ecc = 0x19, reg_correlation = 0x1A;

// Link figures: 2 Msym/s and 8 MS/s in the 90 MHz loop clock
constexpr double symbol_cycles = 45.0;
constexpr double sample_cycles = 11.25;
constexpr int index_step = 4;
constexpr int cycles_per_bit_limit = 20;

using Model = Decoder<Fixed>;

// Planted faults for the selftest
std::string plant;
std::string only;

int passed = 0;
int failed = 0;

void check(bool ok, const char* format, ...) __attribute__((format(printf, 2, 3)));

void check(bool ok, const char* format, ...) {
    char text[512];
    va_list args;
    va_start(args, format);
    std::vsnprintf(text, sizeof text, format, args);
    va_end(args);
    (ok ? passed : failed)++;
    std::printf("%s %s\n", ok ? "ok  " : "FAIL", text);
    std::fflush(stdout);
}

void note(const char* format, ...) __attribute__((format(printf, 1, 2)));

void note(const char* format, ...) {
    va_list args;
    va_start(args, format);
    std::printf("     ");
    std::vprintf(format, args);
    std::printf("\n");
    va_end(args);
    std::fflush(stdout);
}

uint32_t control_word(const DecoderConfig& config) {
    return (config.enable_a ? 1u : 0u) | (config.enable_b ? 2u : 0u) | (unsigned(config.bits_per_symbol) << 2) |
           (config.ber_enable ? 16u : 0u) | (unsigned(config.flywheel_misses) << 5);
}

// One cycle of both soft-bit ports
struct Port {
    SoftInput a, b;
};

// Frames as sent
struct FrameSpec {
    uint16_t header = 0;
    Bits payload;
    int crc_error_bit = -1;
};

std::vector<Port> idle_ports(size_t count) {
    std::vector<Port> ports(count);
    for (Port& port : ports) port.a.lock = true;
    return ports;
}

bool is_fill(const FrameSpec& frame) { return ((frame.header >> 12) & 3u) == 2u; }

Bits coded_bits_of(const FrameSpec& frame, int rows) {
    Bits info = info_block(frame.header, frame.payload);
    if (frame.crc_error_bit >= 0) info[frame.crc_error_bit] ^= 1u;
    Bits bits = randomize(info);
    bits.resize(bits.size() + tail_bits, 0);
    return interleave(encode(bits), rows);
}

// Soft-bit source of one antenna
struct Antenna {
    double level = 40.0;
    double noise = 0.0;
    unsigned amp = 1000;
    int delay = 0;
    bool sends = true;
    bool lock = true;
    bool signal = true;
    uint64_t seed = 1;
};

struct Link {
    int bits = 2;
    double spacing = symbol_cycles;
    unsigned base_index = 0;
    int lead_symbols = 8;
    int tail_symbols = 0;
    int tail_cycles = 3000;
    Antenna a, b;
};

// Where each frame's soft bits sit in the stream
struct Placed {
    uint64_t first_cycle = 0;
    uint64_t last_cycle = 0;
    uint64_t data_cycle = 0;
};

struct Stream {
    std::vector<Port> ports;
    std::vector<Placed> frames;
};

int soft_value(unsigned bit, const Antenna& antenna, std::mt19937_64& rng) {
    std::normal_distribution<double> gauss(0.0, 1.0);
    const double signal = antenna.signal ? (bit ? -antenna.level : antenna.level) : 0.0;
    const double value = std::round(signal + antenna.noise * gauss(rng));
    return static_cast<int>(std::clamp(value, -127.0, 127.0));
}

// Build per-cycle ports
Stream build_stream(const Link& link, const std::vector<FrameSpec>& frames, int rows) {
    std::mt19937_64 data_rng(link.a.seed * 7919 + link.b.seed);
    Bits air;
    std::vector<std::pair<size_t, size_t>> spans;
    for (int s = 0; s < link.lead_symbols * link.bits; ++s) air.push_back(data_rng() & 1u);
    for (const FrameSpec& frame : frames) {
        const size_t first = air.size();
        append(air, marker(link.bits));
        const size_t data = air.size();
        append(air, coded_bits_of(frame, rows));
        spans.emplace_back(first, data);
    }
    for (int s = 0; s < link.tail_symbols * link.bits; ++s) air.push_back(data_rng() & 1u);

    const size_t symbols = air.size() / link.bits;
    const int reach = static_cast<int>(std::ceil(2 * sample_cycles)) + 8;
    const size_t length = static_cast<size_t>(symbols * link.spacing) + reach + link.tail_cycles + 16;
    Stream stream;
    stream.ports.resize(length);
    for (Port& port : stream.ports) {
        port.a.lock = link.a.lock;
        port.b.lock = link.b.lock;
    }

    std::mt19937_64 rng_a(link.a.seed), rng_b(link.b.seed);
    std::vector<uint64_t> start(symbols);
    for (size_t s = 0; s < symbols; ++s) {
        start[s] = 4 + static_cast<uint64_t>(std::floor(s * link.spacing));
        const unsigned index = link.base_index + index_step * s;
        for (int side = 0; side < 2; ++side) {
            const Antenna& antenna = side ? link.b : link.a;
            std::mt19937_64& rng = side ? rng_b : rng_a;
            const uint64_t arrival = start[s] + static_cast<uint64_t>(std::lround(antenna.delay * sample_cycles));
            for (int i = 0; i < link.bits; ++i) {
                const int value = soft_value(air[s * link.bits + i], antenna, rng);
                if (!antenna.sends) continue;
                SoftInput& in = side ? stream.ports[arrival + i].b : stream.ports[arrival + i].a;
                in.valid = true;
                in.first = i == 0;
                in.value = value;
                in.index = (index + antenna.delay) & 0xFFFFu;
                in.amp = std::min(antenna.amp, 4095u);
            }
        }
    }
    for (const auto& span : spans) {
        Placed placed;
        placed.first_cycle = start[span.first / link.bits];
        placed.data_cycle = start[span.second / link.bits];
        stream.frames.push_back(placed);
    }
    for (size_t f = 0; f < spans.size(); ++f) {
        const size_t end_bit = f + 1 < spans.size() ? spans[f + 1].first : air.size() - link.tail_symbols * link.bits;
        stream.frames[f].last_cycle = start[end_bit / link.bits - 1] + link.bits + reach;
    }
    return stream;
}

// Make random frames
std::vector<FrameSpec> random_frames(int count, int rows, std::mt19937_64& rng, int fill_every = 0,
                                     int bad_every = 0) {
    std::vector<FrameSpec> frames;
    for (int f = 0; f < count; ++f) {
        FrameSpec frame;
        const bool fill = fill_every && f % fill_every == fill_every - 1;
        const bool bad = bad_every && f % bad_every == bad_every - 2;
        if (fill) {
            frame.header = fill_header(f);
            frame.payload = fill_payload(rows);
        } else {
            Header header;
            header.channel = rng() & 3u;
            header.type = (rng() & 1u) ? FrameType::data : FrameType::command;
            header.sequence = f & 0xFFF;
            frame.header = pack_header(header);
            frame.payload.resize(payload_bits(rows));
            for (auto& bit : frame.payload) bit = rng() & 1u;
        }
        if (bad) frame.crc_error_bit = 16 + static_cast<int>(rng() % payload_bits(rows));
        frames.push_back(frame);
    }
    return frames;
}

class Bench {
public:
    Bench() : dut_(new Vdecoder(&context_)), root_(dut_->rootp) {}
    ~Bench() { bench_coverage::save(&context_); }

    Vdecoder& dut() { return *dut_; }
    Vdecoder___024root& root() { return *root_; }
    uint64_t cycle() const { return cycle_; }

    // Stimulus and output handshake
    void load(const std::vector<Port>& ports) { stream_.assign(ports.begin(), ports.end()); }
    size_t pending() const { return stream_.size(); }
    double stall = 0.0;
    bool hold = false;
    bool allow_drops = false;
    std::function<void()> probe;

    // Model
    DecoderConfig config;
    std::unique_ptr<Model> model;
    std::deque<std::vector<uint16_t>> expected;
    std::vector<std::vector<uint16_t>> delivered;
    std::vector<uint64_t> delivered_cycle;
    std::vector<uint64_t> first_word_cycle;
    int mismatches = 0;
    int skipped = 0;
    int hold_violations = 0;
    int valid_in_reset = 0;
    DecoderCounters base;

    // After a reset CORRELATION is compared only once the model has a new
    // value, because the chapter does not say whether a reset clears it.
    void restart_model(bool after_reset = true) {
        model = std::make_unique<Model>(config);
        base = DecoderCounters{};
        correlation_unknown = after_reset;
    }

    bool correlation_unknown = false;

    // Run one cycle
    uint32_t tick(int wr_mask = 0, unsigned addr = 0, uint32_t data = 0, bool read = false) {
        Port port;
        if (!stream_.empty()) {
            port = stream_.front();
            stream_.pop_front();
            last_lock_a_ = port.a.lock;
            last_lock_b_ = port.b.lock;
        } else {
            port.a.lock = last_lock_a_;
            port.b.lock = last_lock_b_;
        }
        drive(port);
        dut_->cfg_addr = copies_ ? copy_addr_ : (addr & 0xFF) * 0x010101u;
        for (int k = 0; k < 3; ++k) dut_->cfg_wdata[k] = copies_ ? copy_data_[k] : data;
        dut_->cfg_wr = wr_mask & 7;
        dut_->cfg_rd = read;
        dut_->rst = reset_ ? 1 : 0;
        dut_->rst_tmr = reset_tmr_ & 7;
        dut_->fr_ready = !hold && std::generate_canonical<double, 32>(rng_) >= stall;

        dut_->clk = 0;
        dut_->eval();
        if (reset_ && dut_->fr_valid) ++valid_in_reset;
        if (dut_->fr_valid && !partial_started_) {
            first_word_cycle.push_back(cycle_);
            partial_started_ = true;
        }
        if (held_ && !reset_ && (!dut_->fr_valid || dut_->fr_data != held_data_ || bool(dut_->fr_last) != held_last_))
            ++hold_violations;
        held_ = dut_->fr_valid && !dut_->fr_ready;
        held_data_ = plant == "hold" ? dut_->fr_data ^ 1u : dut_->fr_data;
        held_last_ = dut_->fr_last;
        if (dut_->fr_valid && dut_->fr_ready) {
            partial_.push_back(dut_->fr_data);
            if (dut_->fr_last) finish_frame();
        }
        dut_->clk = 1;
        dut_->eval();

        if (model && !reset_) {
            model->cycle(port.a, port.b);
            auto& frames = model->frames();
            while (!frames.empty()) {
                expected.push_back(frames.front());
                frames.pop_front();
            }
        }
        ++cycle_;
        if (probe) probe();
        return dut_->cfg_rdata;
    }

    void run(uint64_t cycles) {
        for (uint64_t c = 0; c < cycles; ++c) tick();
    }

    void run_until(uint64_t cycle) {
        while (cycle_ < cycle) tick();
    }

    // A write shows in a read two cycles later, not in the next cycle
    void write(unsigned addr, uint32_t data) {
        tick(7, addr, data);
        tick();
    }

    // Write with each copy's own address and data
    void write_copies(const unsigned (&addr)[3], const uint32_t (&data)[3]) {
        copy_addr_ = (addr[0] & 0xFF) | (addr[1] & 0xFF) << 8 | (addr[2] & 0xFF) << 16;
        for (int k = 0; k < 3; ++k) copy_data_[k] = data[k];
        copies_ = true;
        tick(7);
        copies_ = false;
        tick();
    }
    uint32_t read(unsigned addr) { return tick(0, addr, 0, true); }

    uint32_t tick_with_copy_reset(int copies) {
        reset_tmr_ = copies;
        const uint32_t data = tick();
        reset_tmr_ = 0;
        return data;
    }

    void set_reset(bool datapath, bool copies) {
        reset_ = datapath;
        reset_tmr_ = copies ? 7 : 0;
    }

    // Power on and configure
    void power_on(const DecoderConfig& wanted, bool write_config = true) {
        set_reset(true, true);
        run(6);
        set_reset(false, false);
        run(2);
        config = wanted;
        if (write_config) configure(wanted);
        restart_model(false);
    }

    void configure(const DecoderConfig& wanted) {
        const int scale = plant == "scale" ? wanted.scale + 1 : wanted.scale;
        write(reg_control, control_word(wanted));
        write(reg_rows, wanted.rows);
        write(reg_scale, scale);
        write(reg_acquire, wanted.acquire_threshold);
        write(reg_flywheel, wanted.flywheel_threshold);
    }

    // Wait for decode and output
    void drain(int rows) {
        run_until(cycle_ + stream_.size());
        const uint64_t limit = cycle_ + 18 * 18 * rows + 4000 + 200 * frame_word_count(rows);
        int quiet = 0;
        while (cycle_ < limit && quiet < 200) {
            const uint32_t status = read(reg_status);
            quiet = ((status >> 5) & 1u) || dut_->fr_valid ? 0 : quiet + 1;
        }
        const bool saved = hold;
        hold = false;
        int spare = 0;
        while (dut_->fr_valid && spare++ < 20000) tick();
        hold = saved;
    }

    // Compare counters
    void compare_counters(const std::string& label) {
        const DecoderCounters& model_counts = model->counters();
        struct Row {
            const char* name;
            unsigned offset;
            uint64_t expect;
            uint64_t mask;
        };
        const uint32_t dropped = static_cast<uint32_t>(skipped);
        const Row rows[] = {
            {"FRAMES_GOOD", reg_frames_good, model_counts.frames_good - base.frames_good, 0xFFFF},
            {"FRAMES_BAD", reg_frames_bad, model_counts.frames_bad - base.frames_bad, 0xFFFF},
            {"FRAMES_DROPPED", reg_frames_dropped, dropped, 0xFFFF},
            {"ACQUISITIONS", reg_acquisitions, model_counts.acquisitions - base.acquisitions, 0xFFFF},
            {"SYNC_LOSSES", reg_sync_losses, model_counts.sync_losses - base.sync_losses, 0xFFFF},
            {"SYMBOLS_LOST", reg_symbols_lost, model_counts.symbols_lost - base.symbols_lost, 0xFFFF},
        };
        std::string bad;
        for (const Row& row : rows) {
            const uint64_t got = read(row.offset);
            if ((got & row.mask) != (row.expect & row.mask))
                bad += std::string(" ") + row.name + "=" + std::to_string(got) + "/" + std::to_string(row.expect);
        }
        const uint64_t bits = read(reg_ber_bits);
        const uint64_t errors = read(reg_ber_errors);
        if (bits != ((model_counts.ber_bits - base.ber_bits) & 0xFFFFFFFFu))
            bad += " BER_BITS=" + std::to_string(bits) + "/" + std::to_string(model_counts.ber_bits - base.ber_bits);
        if (errors != ((model_counts.ber_errors - base.ber_errors) & 0xFFFFFFFFu))
            bad += " BER_ERRORS=" + std::to_string(errors) + "/" +
                   std::to_string(model_counts.ber_errors - base.ber_errors);
        const int32_t correlation = static_cast<int32_t>(read(reg_correlation));
        const bool renewed = model_counts.acquisitions > 0 || !correlation_unknown;
        if (renewed && correlation != model->last_correlation())
            bad += " CORRELATION=" + std::to_string(correlation) + "/" + std::to_string(model->last_correlation());
        check(bad.empty(), "%s: counters match the model (good %u, bad %u, acquisitions %u)%s", label.c_str(),
              model_counts.frames_good - base.frames_good, model_counts.frames_bad - base.frames_bad,
              model_counts.acquisitions - base.acquisitions, bad.c_str());
    }

    // Compare frames
    void compare_frames(const std::string& label) {
        check(mismatches == 0 && expected.empty() && partial_.empty() && hold_violations == 0,
              "%s: %zu frames word for word (%d mismatched, %zu expected not sent, %zu words of a partial frame, "
              "%d stalled words not held)",
              label.c_str(), delivered.size(), mismatches, expected.size(), partial_.size(), hold_violations);
    }

    void drop_partial() {
        partial_.clear();
        partial_started_ = false;
        held_ = false;
    }

    size_t partial_words() const { return partial_.size(); }

    void clear_outputs() {
        expected.clear();
        delivered.clear();
        delivered_cycle.clear();
        first_word_cycle.clear();
        partial_.clear();
        partial_started_ = false;
        mismatches = 0;
        skipped = 0;
    }

private:
    void drive(const Port& port) {
        dut_->a_sb_valid = port.a.valid;
        dut_->a_sb_first = port.a.first;
        dut_->a_sb_value = static_cast<uint8_t>(port.a.value);
        dut_->a_sb_index = port.a.index & 0xFFFF;
        dut_->a_sb_amp = port.a.amp & 0xFFF;
        dut_->a_sb_lock = port.a.lock;
        dut_->a_sb_skip = port.a.skip;
        dut_->b_sb_valid = port.b.valid;
        dut_->b_sb_first = port.b.first;
        dut_->b_sb_value = static_cast<uint8_t>(port.b.value);
        dut_->b_sb_index = port.b.index & 0xFFFF;
        dut_->b_sb_amp = port.b.amp & 0xFFF;
        dut_->b_sb_lock = port.b.lock;
        dut_->b_sb_skip = port.b.skip;
    }

    void finish_frame() {
        delivered.push_back(partial_);
        delivered_cycle.push_back(cycle_);
        partial_started_ = false;
        std::vector<uint16_t> got = partial_;
        partial_.clear();
        if (plant == "word" && delivered.size() == 1 && !got.empty()) got[1] ^= 0x0100;
        if (allow_drops) {
            while (!expected.empty() && expected.front() != got) {
                expected.pop_front();
                ++skipped;
            }
        }
        if (expected.empty()) {
            ++mismatches;
            note("frame %zu sent at cycle %llu was not expected", delivered.size(),
                 static_cast<unsigned long long>(cycle_));
            return;
        }
        if (expected.front() != got) {
            ++mismatches;
            const auto& want = expected.front();
            size_t word = 0;
            while (word < got.size() && word < want.size() && got[word] == want[word]) ++word;
            note("frame %zu differs at word %zu of %zu/%zu (got %04x, expected %04x)", delivered.size(), word,
                 got.size(), want.size(), word < got.size() ? got[word] : 0, word < want.size() ? want[word] : 0);
        }
        expected.pop_front();
    }

    VerilatedContext context_;
    std::unique_ptr<Vdecoder> dut_;
    Vdecoder___024root* root_;
    std::deque<Port> stream_;
    std::vector<uint16_t> partial_;
    bool partial_started_ = false;
    bool copies_ = false;
    uint32_t copy_addr_ = 0;
    uint32_t copy_data_[3] = {0, 0, 0};
    bool held_ = false;
    uint16_t held_data_ = 0;
    bool held_last_ = false;
    bool reset_ = false;
    int reset_tmr_ = 0;
    bool last_lock_a_ = false, last_lock_b_ = false;
    uint64_t cycle_ = 0;
    std::mt19937_64 rng_{12345};
};

DecoderConfig base_config(int bits, int rows) {
    DecoderConfig config;
    config.bits_per_symbol = bits;
    config.rows = rows;
    config.scale = 7;
    return config;
}

// Expected words of a clean link
std::vector<std::vector<uint16_t>> sent_words(const std::vector<FrameSpec>& frames) {
    std::vector<std::vector<uint16_t>> words;
    for (const FrameSpec& frame : frames)
        if (!is_fill(frame) && frame.crc_error_bit < 0) words.push_back(frame_words(frame.header, frame.payload));
    return words;
}

// Marker rule settings and their reset values
constexpr int acquire_reset = 2;
constexpr int flywheel_reset = 1;
constexpr uint32_t setting_mask = 0x3;
constexpr int soft_limit = 7;
const char marker_hex[] = "97C7DD627016DAE921B74707";

int magnitude_floor() { return plant == "floor" ? 31 : 32; }

// Sign of marker bit n, +1 for a 0 bit
int marker_sign_of(int n) {
    const char digit = marker_hex[n / 4];
    const int nibble = digit <= '9' ? digit - '0' : digit - 'A' + 10;
    return (nibble >> (3 - n % 4)) & 1 ? -1 : 1;
}

struct WindowSums {
    int correlation = 0;
    int magnitude = 0;
    int disagreement = 0;
};

// Sums over the 32 symbols that end with symbol last
WindowSums window_sums(const std::vector<int>& values, size_t last, int bits) {
    WindowSums sums;
    const size_t first = last + 1 - marker_symbols;
    for (int j = 0; j < marker_symbols; ++j)
        for (int i = 0; i < bits; ++i) {
            const int term = marker_sign_of(j * bits + i) * values[(first + j) * bits + i];
            sums.correlation += term;
            sums.magnitude += std::abs(term);
        }
    sums.disagreement = (sums.magnitude - sums.correlation) / 2;
    return sums;
}

bool window_passes(const WindowSums& sums, int setting) {
    return sums.magnitude >= magnitude_floor() && (sums.disagreement << (setting + 1)) <= sums.magnitude;
}

// Marker window with magnitude sum E and disagreement sum D, each part in as
// few values as possible at shuffled places
std::vector<int> marker_window(int bits, int magnitude, int disagreement, uint64_t seed) {
    const int slots = marker_symbols * bits;
    std::vector<int> order(slots);
    for (int n = 0; n < slots; ++n) order[n] = n;
    std::mt19937_64 rng(seed);
    std::shuffle(order.begin(), order.end(), rng);
    std::vector<int> window(slots, 0);
    size_t next = 0;
    for (int left = disagreement; left > 0; ++next) {
        const int part = std::min(soft_limit, left);
        window[order[next]] = -marker_sign_of(order[next]) * part;
        left -= part;
    }
    for (int left = magnitude - disagreement; left > 0; ++next) {
        if (next == order.size()) throw std::logic_error("marker window does not fit");
        const int part = std::min(soft_limit, left);
        window[order[next]] = marker_sign_of(order[next]) * part;
        left -= part;
    }
    return window;
}

// Lower one agreeing value by one
std::vector<int> lower_agreeing(std::vector<int> window) {
    for (size_t n = 0; n < window.size(); ++n)
        if (window[n] * marker_sign_of(static_cast<int>(n)) > 0) {
            window[n] -= marker_sign_of(static_cast<int>(n));
            return window;
        }
    throw std::logic_error("no agreeing value");
}

// Raise one disagreeing value by one, or start one at a zero value
std::vector<int> raise_disagreeing(std::vector<int> window) {
    for (int pass = 0; pass < 2; ++pass)
        for (size_t n = 0; n < window.size(); ++n) {
            const int sign = marker_sign_of(static_cast<int>(n));
            const int against = -window[n] * sign;
            if (pass == 0 ? against > 0 && against < soft_limit : window[n] == 0) {
                window[n] -= sign;
                return window;
            }
        }
    throw std::logic_error("no value to raise");
}

// Symbols on antenna A alone at weight 8, which SCALE 3 passes through unchanged
void append_symbols(std::vector<Port>& ports, const std::vector<int>& values, int bits) {
    for (size_t s = 0; s < values.size() / bits; ++s) {
        const size_t at = ports.size();
        ports.resize(at + static_cast<size_t>(symbol_cycles));
        for (size_t c = at; c < ports.size(); ++c) ports[c].a.lock = true;
        for (int i = 0; i < bits; ++i) {
            SoftInput& in = ports[at + i].a;
            in.valid = true;
            in.first = i == 0;
            in.value = values[bits * s + i];
            in.index = (index_step * (at / static_cast<size_t>(symbol_cycles))) & 0xFFFF;
            in.amp = 8;
        }
    }
}

void append_idle(std::vector<Port>& ports, size_t count) {
    const std::vector<Port> idle = idle_ports(count);
    ports.insert(ports.end(), idle.begin(), idle.end());
}

// Frame sync as the chapter gives it, on a stream of combined values
struct SyncEvent {
    size_t symbol;
    char kind;  // a acquired, k kept, m missed, l lost
    int correlation;
    bool operator==(const SyncEvent& other) const {
        return symbol == other.symbol && kind == other.kind && correlation == other.correlation;
    }
};

std::vector<SyncEvent> chapter_sync(const std::vector<int>& values, int bits, int rows, int acquire, int flywheel,
                                    int miss_limit) {
    enum class State { search, data, marker } state = State::search;
    const int data_symbols = coded_bits(rows) / bits;
    int count = 0, misses = 0;
    std::vector<SyncEvent> events;
    // The first symbol carries the flag of the time before traffic, so it
    // takes no part in any window
    for (size_t n = 0; n < values.size() / bits; ++n) {
        const bool valid = n >= size_t(marker_symbols);
        const WindowSums sums = valid ? window_sums(values, n, bits) : WindowSums{};
        if (state == State::search) {
            if (valid && window_passes(sums, acquire)) {
                events.push_back({n, 'a', sums.correlation});
                state = State::data;
                count = 0;
                misses = 0;
            }
        } else if (state == State::data) {
            if (++count == data_symbols) {
                state = State::marker;
                count = 0;
            }
        } else if (++count == marker_symbols) {
            count = 0;
            if (window_passes(sums, flywheel)) {
                events.push_back({n, 'k', sums.correlation});
                misses = 0;
                state = State::data;
            } else if (misses >= miss_limit) {
                events.push_back({n, 'l', sums.correlation});
                state = State::search;
            } else {
                events.push_back({n, 'm', sums.correlation});
                ++misses;
                state = State::data;
            }
        }
    }
    return events;
}

std::string describe(const std::vector<SyncEvent>& events) {
    std::string text;
    for (const SyncEvent& event : events)
        text += " " + std::string(1, event.kind) + "@" + std::to_string(event.symbol) + "/" +
                std::to_string(event.correlation);
    return text;
}

int count_kind(const std::vector<SyncEvent>& events, char kind) {
    return static_cast<int>(std::count_if(events.begin(), events.end(),
                                          [kind](const SyncEvent& event) { return event.kind == kind; }));
}

std::string skip;

bool wanted(const char* name) {
    if (!only.empty()) return only == name;
    return ("," + skip + ",").find(std::string(",") + name + ",") == std::string::npos;
}

// Perturb symbol assembly
void perturb(std::vector<Port>& ports, int bits, std::mt19937_64& rng, int& events) {
    std::vector<size_t> starts;
    for (size_t c = 0; c < ports.size(); ++c)
        if (ports[c].a.valid && ports[c].a.first) starts.push_back(c);
    std::uniform_int_distribution<int> value(-127, 127);

    for (size_t n = 8; n + 8 < starts.size(); ++n) {
        const size_t c = starts[n];
        const bool side_b = rng() & 1u;
        auto at = [&](size_t k) -> SoftInput& { return side_b ? ports[k].b : ports[k].a; };
        const int pick = static_cast<int>(rng() % 200);
        if (pick < 4) {
            // extra bit after the symbol
            SoftInput& extra = at(c + bits);
            if (at(c).valid && !extra.valid) {
                extra = at(c);
                extra.first = false;
                extra.value = value(rng);
                ++events;
            }
        } else if (pick < 8 && bits > 1) {
            // partial symbol that the real one restarts
            const size_t from = c - 10;
            bool clear = at(c).valid;
            for (int i = 0; i < bits; ++i) clear = clear && !at(from + i).valid;
            if (clear) {
                const int count = 1 + static_cast<int>(rng() % (bits - 1));
                for (int i = 0; i < count; ++i) {
                    SoftInput& bit = at(from + i);
                    bit = at(c);
                    bit.first = i == 0;
                    bit.value = value(rng);
                    bit.index = (at(c).index + 0x1234) & 0xFFFF;
                }
                ++events;
            }
        } else if (pick < 10) {
            // burst of seven symbols with no gap, on both antennas alike
            for (int side = 0; side < 2; ++side) {
                auto port = [&](size_t k) -> SoftInput& { return side ? ports[k].b : ports[k].a; };
                std::vector<SoftInput> moved;
                for (int k = 0; k < 7; ++k)
                    for (int i = 0; i < bits; ++i) {
                        SoftInput& old = port(starts[n + k] + i);
                        moved.push_back(old);
                        old = SoftInput{false, false, 0, 0, 0, old.lock};
                    }
                for (size_t k = 0; k < moved.size(); ++k) {
                    const bool lock = port(c + k).lock;
                    port(c + k) = moved[k];
                    port(c + k).lock = lock;
                }
            }
            n += 20;
            ++events;
        } else if (pick < 11) {
            // lock lost for a few symbols
            const size_t length = 50 + rng() % 400;
            for (size_t k = c; k < c + length && k < ports.size(); ++k) at(k).lock = false;
            n += 10;
            ++events;
        }
    }
}

void test_fuzz(int runs) {
    std::mt19937_64 rng(8080);
    unsigned lost = 0;
    for (int run = 0; run < runs; ++run) {
        const int bits = 1 + run % 3;
        const int rows = 8;
        DecoderConfig config = base_config(bits, rows);
        config.acquire_threshold = bits == 1 ? 3 : 2;
        config.flywheel_threshold = 1;
        Bench bench;
        bench.power_on(config);
        bench.stall = 0.3;
        const std::vector<FrameSpec> specs = random_frames(6, rows, rng);
        Link link;
        link.bits = bits;
        link.base_index = rng() & 0xFFFF;
        link.a.noise = 10.0;
        link.b.noise = 10.0;
        link.a.delay = rng() % 3;
        link.b.delay = rng() % 3;
        link.a.seed = rng();
        link.b.seed = rng();
        Stream stream = build_stream(link, specs, rows);
        int events = 0;
        perturb(stream.ports, bits, rng, events);
        bench.load(stream.ports);

        // Track the symbol FIFO, which the model leaves out
        size_t seen = 0;
        int depth = 0, deepest = 0;
        uint64_t busy_until = 0;
        std::deque<uint64_t> waiting;
        bench.probe = [&]() {
            const size_t now = bench.model->combined().size() / bits;
            const uint64_t cycle = bench.cycle();
            while (!waiting.empty() && busy_until <= cycle) {
                busy_until = std::max(busy_until, waiting.front()) + 38 + bits;
                waiting.pop_front();
            }
            for (; seen < now; ++seen) waiting.push_back(cycle);
            depth = static_cast<int>(waiting.size());
            deepest = std::max(deepest, depth);
        };
        bench.drain(rows);
        bench.probe = nullptr;
        check(deepest <= 7, "fuzz %d: the symbol FIFO would hold at most %d symbols, so the model applies", run,
              deepest);
        char label[96];
        std::snprintf(label, sizeof label, "fuzz %d (%d bits, %d perturbations)", run, bits, events);
        bench.compare_frames(label);
        bench.compare_counters(label);
        lost += bench.model->counters().symbols_lost;
    }
    check(lost > 0, "fuzz: %u symbols lost at a full branch queue in all runs", lost);
}

// Flywheel at expected markers and STATUS
void test_sync() {
    const int rows = 8;
    DecoderConfig config = base_config(2, rows);
    config.enable_b = false;
    config.scale = 3;
    config.acquire_threshold = acquire_reset;
    config.flywheel_threshold = flywheel_reset;
    Bench bench;

    // Leave ACQUIRE and FLYWHEEL at their reset settings
    bench.power_on(config, false);
    bench.write(reg_control, control_word(config));
    bench.write(reg_rows, rows);
    bench.write(reg_scale, config.scale);
    bench.stall = 0.2;
    if (plant == "flywheel") bench.write(reg_flywheel, config.flywheel_threshold + 1);

    // Set marker windows against ACQUIRE 2 (D 8 <= E) and FLYWHEEL 1 (D 4 <= E)
    const int full = soft_limit * marker_bits(2);
    struct Mark {
        const char* what;
        std::vector<int> window;
    };
    const Mark marks[] = {
        {"one step below ACQUIRE", lower_agreeing(marker_window(2, full, full / 8, 11))},
        {"exactly ACQUIRE", marker_window(2, full, full / 8, 12)},
        {"exactly FLYWHEEL, kept", marker_window(2, full, full / 4, 13)},
        {"exactly FLYWHEEL at the floor, kept", marker_window(2, 32, 8, 14)},
        {"one step below FLYWHEEL, first miss", lower_agreeing(marker_window(2, full, full / 4, 15))},
        {"one below the floor, second miss", marker_window(2, 31, 7, 16)},
        {"inverted, third miss reaches the limit of 2, sync lost", marker_window(2, full, full, 17)},
        {"found again in search", marker_window(2, full, 0, 18)},
    };
    const size_t mark_count = sizeof marks / sizeof marks[0];
    std::mt19937_64 rng(9090);
    const std::vector<FrameSpec> specs = random_frames(mark_count, rows, rng);
    std::vector<int> values;
    std::vector<size_t> marker_end;
    for (size_t f = 0; f < mark_count; ++f) {
        values.insert(values.end(), marks[f].window.begin(), marks[f].window.end());
        marker_end.push_back(values.size() / 2 - 1);
        for (uint8_t bit : coded_bits_of(specs[f], rows)) values.push_back(bit ? -soft_limit : soft_limit);
    }

    // Check the stimulus against the chapter's frame sync
    std::vector<SyncEvent> designed;
    const char kinds[] = {'a', 'k', 'k', 'm', 'm', 'l', 'a'};
    for (size_t f = 1; f < mark_count; ++f)
        designed.push_back({marker_end[f], kinds[f - 1], window_sums(values, marker_end[f], 2).correlation});
    const std::vector<SyncEvent> events = chapter_sync(values, 2, rows, acquire_reset, flywheel_reset, 2);
    std::string windows;
    for (size_t f = 0; f < mark_count; ++f) {
        const WindowSums sums = window_sums(values, marker_end[f], 2);
        windows += " " + std::to_string(sums.correlation) + "/" + std::to_string(sums.magnitude);
    }
    check(events == designed, "sync: marker C/E%s give the chapter's events%s", windows.c_str(),
          describe(events).c_str());

    const size_t lead = 40;
    std::vector<Port> ports = idle_ports(lead);
    append_symbols(ports, values, 2);
    bench.load(ports);
    const uint64_t origin = bench.cycle() + lead;
    const size_t cycles = static_cast<size_t>(symbol_cycles);
    const size_t frame_symbols = 32 + coded_bits(rows) / 2;

    bench.run(10);
    const uint32_t idle_status = bench.read(reg_status);
    check((idle_status & 0x3Fu) == 0x08u, "sync: STATUS 0x%02x before traffic (search, A usable, B disabled)",
          idle_status);

    // Sample STATUS and CORRELATION
    std::string bad;
    const unsigned want_state[] = {0, 1, 1, 1, 1, 1, 0, 1};
    for (size_t f = 0; f < mark_count; ++f) {
        const int want_correlation = f == 0 ? 0 : window_sums(values, marker_end[f], 2).correlation;
        bench.run_until(origin + (marker_end[f] + 1 + frame_symbols / 2) * cycles);
        const uint32_t status = bench.read(reg_status);
        const int32_t correlation = static_cast<int32_t>(bench.read(reg_correlation));
        if ((status & 3u) != want_state[f] || correlation != want_correlation)
            bad += " frame " + std::to_string(f) + " (" + marks[f].what + "): state " + std::to_string(status & 3u) +
                   " C " + std::to_string(correlation) + ", expected " + std::to_string(want_state[f]) + " and " +
                   std::to_string(want_correlation);
        if (f + 1 < mark_count) {
            bench.run_until(origin + (marker_end[f + 1] - 16) * cycles);
            const uint32_t between = bench.read(reg_status);
            const unsigned want = f == 0 || f == 6 ? 0u : 2u;
            if ((between & 3u) != want)
                bad += " marker " + std::to_string(f + 1) + ": state " + std::to_string(between & 3u);
        }
    }
    check(bad.empty(), "sync: STATUS state and CORRELATION follow each marker as the chapter gives%s", bad.c_str());
    bench.drain(rows);
    bench.compare_frames("sync");
    bench.compare_counters("sync");

    std::vector<std::vector<uint16_t>> want;
    for (int f : {1, 2, 3, 4, 5, 7}) want.push_back(frame_words(specs[f].header, specs[f].payload));
    const uint32_t acquisitions = bench.read(reg_acquisitions);
    const uint32_t losses = bench.read(reg_sync_losses);
    check(bench.delivered == want && acquisitions == 2 && losses == 1,
          "sync: frames 1 to 5 and 7 delivered (%zu), ACQUISITIONS %u, SYNC_LOSSES %u", bench.delivered.size(),
          acquisitions, losses);
}

// Directed marker windows after a datapath reset, so that the window of the
// first 32 symbols is the only one the search judges
void test_marker_windows() {
    const int rows = 8;
    int resets = 0;
    for (int bits = 1; bits <= 3; ++bits) {
        DecoderConfig config = base_config(bits, rows);
        config.enable_b = false;
        config.scale = 3;
        Bench bench;
        bench.power_on(config);
        for (int setting = 0; setting <= 3; ++setting) {
            // Build the cases
            const int step = 1 << (setting + 1);
            const int full = soft_limit * marker_bits(bits);
            const int middle = 100 * bits / step * step;
            const uint64_t seed = 100 * bits + 10 * setting;
            struct Case {
                const char* name;
                std::vector<int> values;
            };
            const std::vector<int> boundary = marker_window(bits, middle, middle / step, seed);
            const std::vector<int> saturated = marker_window(bits, full, full / step, seed + 1);
            const Case cases[] = {
                {"at the boundary", boundary},
                {"an agreeing value one lower", lower_agreeing(boundary)},
                {"a disagreeing value one higher", raise_disagreeing(boundary)},
                {"saturated at the boundary", saturated},
                {"saturated, an agreeing value one lower", lower_agreeing(saturated)},
                {"E at the floor and at the boundary", marker_window(bits, 32, 32 / step, seed + 2)},
                {"E one below the floor", marker_window(bits, 31, 31 / step, seed + 3)},
                {"E one below the floor, D 0", marker_window(bits, 31, 0, seed + 4)},
                {"all zero", std::vector<int>(marker_bits(bits), 0)},
            };

            // Set the search and another flywheel setting, upper bits written as ones
            const int written = plant == "acquire" ? setting ^ 1 : setting;
            const int flywheel = 3 - setting;
            bench.write(reg_acquire, uint32_t(written) | ~setting_mask);
            bench.write(reg_flywheel, uint32_t(flywheel) | ~setting_mask);
            std::string bad;
            const uint32_t acquire_read = bench.read(reg_acquire);
            const uint32_t flywheel_read = bench.read(reg_flywheel);
            if (acquire_read != uint32_t(written) || flywheel_read != uint32_t(flywheel))
                bad += " read back ACQUIRE " + std::to_string(acquire_read) + " FLYWHEEL " +
                       std::to_string(flywheel_read);
            bench.config.acquire_threshold = setting;
            bench.config.flywheel_threshold = flywheel;

            std::string passes, fails;
            for (const Case& item : cases) {
                // Restart the history, by COMMAND and by the datapath reset in turn
                if (resets++ % 2) {
                    bench.write(reg_command, 1);
                } else {
                    bench.set_reset(true, false);
                    bench.run(3);
                    bench.set_reset(false, false);
                }
                bench.restart_model();
                // Lead with one zero symbol, which carries the flag of the idle time
                std::vector<int> values(bits, 0);
                values.insert(values.end(), item.values.begin(), item.values.end());
                std::vector<Port> ports = idle_ports(10);
                append_symbols(ports, values, bits);
                append_idle(ports, 300);
                bench.load(ports);
                bench.run(ports.size());

                const WindowSums sums = window_sums(item.values, marker_symbols - 1, bits);
                const bool expect = window_passes(sums, setting);
                const uint32_t acquisitions = bench.read(reg_acquisitions);
                const uint32_t state = bench.read(reg_status) & 3u;
                const int32_t correlation = static_cast<int32_t>(bench.read(reg_correlation));
                const MarkerMatch& match = bench.model->last_match();
                const uint32_t model_acquisitions = bench.model->counters().acquisitions;
                const std::vector<double>& combined = bench.model->combined();
                const bool unchanged = combined == std::vector<double>(values.begin(), values.end());
                const std::string figures = "C " + std::to_string(sums.correlation) + " E " +
                                            std::to_string(sums.magnitude) + " D " + std::to_string(sums.disagreement);
                std::string& list = expect ? passes : fails;
                list += (list.empty() ? "" : ", ") + std::to_string(sums.correlation) + "/" +
                        std::to_string(sums.magnitude);
                if (acquisitions != uint32_t(expect) || state != (expect ? 1u : 0u) ||
                    (expect && correlation != sums.correlation))
                    bad += std::string(" ") + item.name + " (" + figures + ", expected " +
                           (expect ? "acquired" : "not acquired") + "): ACQUISITIONS " + std::to_string(acquisitions) +
                           " state " + std::to_string(state) + " CORRELATION " + std::to_string(correlation);
                if (model_acquisitions != uint32_t(expect) || match.magnitude != sums.magnitude ||
                    match.disagreement != sums.disagreement || !unchanged)
                    bad += std::string(" ") + item.name + " (" + figures + "): model acquisitions " +
                           std::to_string(model_acquisitions) + " E " + std::to_string(std::lround(match.magnitude)) +
                           " D " + std::to_string(std::lround(match.disagreement)) + (unchanged ? "" : ", combined values changed");
            }
            check(bad.empty(), "marker, %d bit%s per symbol, ACQUIRE %d: acquires at C/E %s, not at %s%s", bits,
                  bits > 1 ? "s" : "", setting, passes.c_str(), fails.c_str(), bad.c_str());
        }
    }
}

// Directed windows at the expected marker with the miss limit at 0, so a
// window that fails the FLYWHEEL setting loses sync at once
void test_flywheel_windows() {
    const int rows = 4;
    int resets = 0;
    for (int bits = 1; bits <= 3; ++bits) {
        DecoderConfig config = base_config(bits, rows);
        config.enable_b = false;
        config.scale = 3;
        config.flywheel_misses = 0;
        Bench bench;
        bench.power_on(config);
        std::mt19937_64 rng(4400 + bits);
        const std::vector<FrameSpec> specs = random_frames(1, rows, rng);
        std::vector<int> lead(bits, 0);
        for (uint8_t bit : marker(bits)) lead.push_back(bit ? -soft_limit : soft_limit);
        for (uint8_t bit : coded_bits_of(specs[0], rows)) lead.push_back(bit ? -soft_limit : soft_limit);

        for (int setting = 0; setting <= 3; ++setting) {
            const int step = 1 << (setting + 1);
            const int middle = 100 * bits / step * step;
            const uint64_t seed = 500 + 100 * bits + 10 * setting;
            struct Case {
                const char* name;
                std::vector<int> values;
            };
            const std::vector<int> boundary = marker_window(bits, middle, middle / step, seed);
            const Case cases[] = {
                {"at the boundary", boundary},
                {"an agreeing value one lower", lower_agreeing(boundary)},
                {"a disagreeing value one higher", raise_disagreeing(boundary)},
                {"E at the floor and at the boundary", marker_window(bits, 32, 32 / step, seed + 1)},
                {"E one below the floor", marker_window(bits, 31, 31 / step, seed + 2)},
                {"all zero", std::vector<int>(marker_bits(bits), 0)},
            };

            // Set the flywheel and another search setting
            const int written = plant == "setting" ? setting ^ 1 : setting;
            const int acquire = 3 - setting;
            bench.write(reg_flywheel, uint32_t(written));
            bench.write(reg_acquire, uint32_t(acquire));
            bench.config.acquire_threshold = acquire;
            bench.config.flywheel_threshold = setting;

            std::string bad, kept, missed;
            for (const Case& item : cases) {
                // Restart, acquire on a clean marker, then send the case as the next marker
                if (resets++ % 2) {
                    bench.write(reg_command, 1);
                } else {
                    bench.set_reset(true, false);
                    bench.run(3);
                    bench.set_reset(false, false);
                }
                bench.restart_model();
                bench.clear_outputs();
                std::vector<int> values = lead;
                values.insert(values.end(), item.values.begin(), item.values.end());
                std::vector<Port> ports = idle_ports(10);
                append_symbols(ports, values, bits);
                append_idle(ports, 300);
                bench.load(ports);
                bench.run(ports.size());

                const std::vector<SyncEvent> events =
                    chapter_sync(values, bits, rows, acquire, setting, config.flywheel_misses);
                const WindowSums sums = window_sums(values, values.size() / bits - 1, bits);
                const bool expect = window_passes(sums, setting);
                const uint32_t state = bench.read(reg_status) & 3u;
                const uint32_t acquisitions = bench.read(reg_acquisitions);
                const uint32_t losses = bench.read(reg_sync_losses);
                const int32_t correlation = static_cast<int32_t>(bench.read(reg_correlation));
                const uint32_t model_losses = bench.model->counters().sync_losses;
                const std::string figures = "C " + std::to_string(sums.correlation) + " E " +
                                            std::to_string(sums.magnitude) + " D " + std::to_string(sums.disagreement);
                std::string& list = expect ? kept : missed;
                list += (list.empty() ? "" : ", ") + std::to_string(sums.correlation) + "/" +
                        std::to_string(sums.magnitude);
                const bool designed = events.size() == 2 && events[0].kind == 'a' && events[0].symbol == 32 &&
                                      events[1].kind == (expect ? 'k' : 'l');
                if (!designed) bad += std::string(" ") + item.name + ": chapter events" + describe(events);
                if (state != (expect ? 1u : 0u) || acquisitions != 1 || losses != (expect ? 0u : 1u) ||
                    correlation != sums.correlation || model_losses != losses)
                    bad += std::string(" ") + item.name + " (" + figures + ", expected " +
                           (expect ? "kept" : "lost") + "): state " + std::to_string(state) + " ACQUISITIONS " +
                           std::to_string(acquisitions) + " SYNC_LOSSES " + std::to_string(losses) + " (model " +
                           std::to_string(model_losses) + ") CORRELATION " + std::to_string(correlation);
            }
            check(bad.empty(), "flywheel, %d bit%s per symbol, FLYWHEEL %d: keeps sync at C/E %s, loses it at %s%s",
                  bits, bits > 1 ? "s" : "", setting, kept.c_str(), missed.c_str(), bad.c_str());
        }
    }
}

// Saturated random data at 1 bit per symbol ahead of the first marker
void test_saturated_lead_in() {
    const int rows = 8;
    const int lead = 4000;
    std::mt19937_64 rng(1717);
    const std::vector<FrameSpec> specs = random_frames(4, rows, rng);
    std::vector<int> values;
    for (int s = 0; s < lead; ++s) values.push_back(rng() & 1u ? -soft_limit : soft_limit);
    for (const FrameSpec& frame : specs) {
        for (uint8_t bit : marker(1)) values.push_back(bit ? -soft_limit : soft_limit);
        for (uint8_t bit : coded_bits_of(frame, rows)) values.push_back(bit ? -soft_limit : soft_limit);
    }
    const size_t marker_end = lead + marker_symbols - 1;

    // Count the windows ahead of the marker's own
    int passing[4] = {0, 0, 0, 0}, fixed = 0;
    size_t first_pass = 0;
    for (size_t last = marker_symbols - 1; last < marker_end; ++last) {
        const WindowSums sums = window_sums(values, last, 1);
        for (int setting = 0; setting < 4; ++setting) passing[setting] += window_passes(sums, setting);
        if (!first_pass && window_passes(sums, 1)) first_pass = last;
        fixed += sums.correlation >= 96;
    }
    note("saturated lead-in: of %zu windows ahead of the marker, %d pass at setting 0, %d at 1, %d at 2, %d at 3, "
         "%d have C >= 96", marker_end - marker_symbols + 1, passing[0], passing[1], passing[2], passing[3], fixed);
    check(passing[3] == 0 && first_pass > 0,
          "saturated lead-in: no window of the %d random symbols passes at setting 3, the first at setting 1 ends "
          "with symbol %zu", lead, first_pass);

    const size_t idle = 20;
    std::vector<Port> ports = idle_ports(idle);
    append_symbols(ports, values, 1);
    append_idle(ports, 3000);
    const size_t cycles = static_cast<size_t>(symbol_cycles);

    for (int setting : {3, 1}) {
        DecoderConfig config = base_config(1, rows);
        config.enable_b = false;
        config.scale = 3;
        config.acquire_threshold = setting;
        config.flywheel_threshold = flywheel_reset;
        const std::vector<SyncEvent> events = chapter_sync(values, 1, rows, setting, flywheel_reset, config.flywheel_misses);
        const size_t expected_at = setting == 3 ? marker_end : first_pass;
        const int expected_correlation = window_sums(values, expected_at, 1).correlation;
        Bench bench;
        bench.power_on(config);
        if (plant == "leadin" && setting == 3) bench.write(reg_acquire, 1);
        bench.stall = 0.2;
        bench.load(ports);
        const uint64_t origin = bench.cycle() + idle;

        // Read ACQUISITIONS around the expected acquisition
        bench.run_until(origin + expected_at * cycles);
        const uint32_t before = bench.read(reg_acquisitions);
        bench.run_until(origin + (expected_at + 3) * cycles);
        const uint32_t after = bench.read(reg_acquisitions);
        const uint32_t state = bench.read(reg_status) & 3u;
        const int32_t correlation = static_cast<int32_t>(bench.read(reg_correlation));
        char label[96];
        std::snprintf(label, sizeof label, "saturated lead-in, ACQUIRE %d", setting);
        check(!events.empty() && events.front().symbol == expected_at && before == 0 && after == 1 && state == 1 &&
                  correlation == expected_correlation,
              "%s: acquires on the window ending with symbol %zu (%s, C %d): ACQUISITIONS %u before and %u after, "
              "state %u, CORRELATION %d", label, expected_at, setting == 3 ? "the marker" : "random data",
              expected_correlation, before, after, state, correlation);

        bench.drain(rows);
        bench.compare_frames(label);
        bench.compare_counters(label);
        const uint32_t acquisitions = bench.read(reg_acquisitions);
        const uint32_t losses = bench.read(reg_sync_losses);
        const bool counts = acquisitions == uint32_t(count_kind(events, 'a')) && losses == uint32_t(count_kind(events, 'l'));
        if (setting == 3)
            check(counts && acquisitions == 1 && bench.delivered == sent_words(specs),
                  "%s: ACQUISITIONS %u, SYNC_LOSSES %u, %zu of the %zu data frames delivered", label, acquisitions,
                  losses, bench.delivered.size(), sent_words(specs).size());
        else
            check(counts, "%s: ACQUISITIONS %u and SYNC_LOSSES %u against the chapter's %d and %d", label,
                  acquisitions, losses, count_kind(events, 'a'), count_kind(events, 'l'));
    }
}

// Deinterleaver RAM events
struct Event {
    uint64_t cycle;
    unsigned addr;
};

struct RamTrace {
    std::vector<Event> writes, scrubs;
};

void trace_ram(Bench& bench, RamTrace& trace) {
    bench.probe = [&bench, &trace]() {
        auto& root = bench.root();
        if (root.decoder__DOT__deinterleaver__DOT__a_en && root.decoder__DOT__deinterleaver__DOT__a_we)
            trace.writes.push_back({bench.cycle(), root.decoder__DOT__deinterleaver__DOT__a_addr});
        if (root.decoder__DOT__deinterleaver__DOT__scrub_read)
            trace.scrubs.push_back({bench.cycle(), root.decoder__DOT__deinterleaver__DOT__scrub_addr});
    };
}

// Scrubber counts in the ECC register: a single upset repaired once, a double
// upset counted on every sweep. The upsets are planted in words that no
// frame of 8 rows uses, because no port can plant one.
void test_ecc() {
    const int rows = 8;
    DecoderConfig config = base_config(2, rows);
    Bench bench;
    RamTrace trace;
    trace_ram(bench, trace);
    bench.power_on(config);
    bench.load(idle_ports(200));
    bench.run(200);

    auto& mem = bench.root().decoder__DOT__deinterleaver__DOT__ram__DOT__mem;
    const unsigned single_word = 1500, double_word = 1600;
    const uint32_t original = mem[single_word];
    mem[single_word] ^= 1u << 7;
    if (plant == "ecc") mem[single_word + 1] ^= 1u;
    mem[double_word] ^= (1u << 2) | (1u << 11);
    const uint64_t planted = bench.cycle();
    bench.run(25000);

    int double_visits = 0;
    uint64_t last_visit = 0, longest_gap = 0;
    for (const Event& event : trace.scrubs) {
        if (event.cycle <= planted) continue;
        double_visits += event.addr == double_word;
        if (event.addr == 0) {
            if (last_visit) longest_gap = std::max(longest_gap, event.cycle - last_visit);
            last_visit = event.cycle;
        }
    }
    const uint32_t ecc = bench.read(reg_ecc);
    check((ecc & 0xFFFF) == 1 && (ecc >> 16) == uint32_t(double_visits) && double_visits >= 2 &&
              mem[single_word] == original,
          "ecc: single upset corrected once (%u) and repaired, double upset counted on each of %d sweeps (%u)",
          ecc & 0xFFFF, double_visits, ecc >> 16);
    check(longest_gap == 12288, "ecc: an idle sweep takes %llu cycles (2,048 words every 6 cycles)",
          static_cast<unsigned long long>(longest_gap));

    // Clear through a datapath reset
    bench.set_reset(true, false);
    bench.run(3);
    bench.set_reset(false, false);
    const uint32_t after_reset = bench.read(reg_ecc);
    check(after_reset == 0, "ecc: a datapath reset clears the ECC counts (reads 0x%08x)", after_reset);
    bench.probe = nullptr;
}

// Clear strobe on ECC counts
void test_ecc_clear() {
    Bench bench;
    bench.power_on(base_config(2, 8));
    bench.load(idle_ports(100));
    bench.run(100);
    auto& mem = bench.root().decoder__DOT__deinterleaver__DOT__ram__DOT__mem;
    mem[1500] ^= 1u << 7;
    mem[1600] ^= (1u << 2) | (1u << 11);
    bench.run(10400);
    const uint32_t before = bench.read(reg_ecc);
    bench.write(reg_command, 2);
    bench.run(4);
    const uint32_t after = bench.read(reg_ecc);
    const uint32_t good = bench.read(reg_frames_good);
    check(before != 0 && after == 0 && good == 0, "ecc: COMMAND bit 1 clears the ECC counts (0x%08x before, 0x%08x after)",
          before, after);
}

// Uncorrectable count limit
void test_ecc_limit() {
    Bench bench;
    bench.power_on(base_config(2, 8));
    bench.load(idle_ports(100));
    bench.run(100);
    auto& mem = bench.root().decoder__DOT__deinterleaver__DOT__ram__DOT__mem;
    for (unsigned word = 0; word < 2048; ++word) mem[word] ^= 3u;
    bench.run(33 * 12288);
    const uint32_t ecc = bench.read(reg_ecc);
    note("ecc: 33 sweeps over 2,048 double upsets leave the uncorrectable count at %u (wrapping gives 2048, "
         "saturating 65535)", ecc >> 16);
}

// Copy resets and reset while sending
void test_copy_resets() {
    const int rows = 8;
    DecoderConfig config = base_config(3, rows);
    config.scale = 6;
    config.flywheel_misses = 3;
    config.acquire_threshold = 2;
    config.flywheel_threshold = 1;
    std::mt19937_64 rng(7171);
    const std::vector<FrameSpec> specs = random_frames(8, rows, rng, 5, 0);
    Link link;
    link.bits = 3;
    link.a.noise = 12.0;
    link.b.noise = 12.0;
    link.b.delay = 1;
    link.a.seed = 91;
    link.b.seed = 92;
    const Stream stream = build_stream(link, specs, rows);

    // Only one bench may live at a time, because two Verilator contexts with
    // public scopes deadlock when the second is destroyed
    {
        Bench bench;
        bench.power_on(config);
        bench.stall = 0.3;
        bench.load(stream.ports);
        std::string bad;
        for (int k = 0; k < 3; ++k) {
            bench.run_until((stream.frames[1 + 2 * k].data_cycle + stream.frames[1 + 2 * k].last_cycle) / 2 + 7 * k);
            for (int c = 0; c < 3; ++c) bench.tick_with_copy_reset(1 << k);
            const uint32_t control = bench.read(reg_control);
            const uint32_t rows_read = bench.read(reg_rows);
            if (control != control_word(config) || rows_read != uint32_t(rows))
                bad += " copy " + std::to_string(k) + ": CONTROL " + std::to_string(control) + " ROWS " +
                       std::to_string(rows_read);
        }
        check(bad.empty(), "copy resets: each copy reset alone in mid-frame, configuration read back in the first "
              "cycle after%s", bad.c_str());
        bench.drain(rows);
        bench.compare_frames("copy resets");
        bench.compare_counters("copy resets");
    }

    // Reset a half-sent frame
    Bench sending;
    sending.power_on(config);
    sending.load(stream.ports);
    while (sending.partial_words() < 4 && sending.pending()) sending.tick();
    sending.hold = true;
    sending.run(50);
    const size_t partial = sending.partial_words();
    sending.tick(7, reg_command, 1);
    int latency = 1;
    while (sending.dut().fr_valid && latency < 20) {
        sending.tick();
        ++latency;
    }
    note("unit reset while sending: fr_valid falls %d cycles after the COMMAND write", latency);
    sending.drop_partial();
    sending.expected.clear();
    sending.restart_model();
    sending.hold = false;
    int valid_after = 0;
    for (int c = 0; c < 1500; ++c) {
        sending.tick();
        valid_after += sending.dut().fr_valid;
    }
    check(partial == 4 && valid_after == 0,
          "unit reset while sending: %zu words sent, fr_valid high in %d of the next 1,500 cycles", partial,
          valid_after);
    sending.drain(rows);
    sending.compare_counters("unit reset while sending");
    sending.compare_frames("unit reset while sending");
    check(!sending.delivered.empty(), "unit reset while sending: %zu whole frames follow", sending.delivered.size());
}

// Pairing after a lost symbol
enum class Slip { symbol, lock, reset };

void test_pairing_slip(int delay_b, Slip slip, const char* name) {
    const int rows = 8;
    DecoderConfig config = base_config(2, rows);
    Bench bench;
    bench.power_on(config);
    bench.stall = 0.2;
    std::mt19937_64 rng(3300 + delay_b);
    const std::vector<FrameSpec> specs = random_frames(6, rows, rng);
    Link link;
    link.bits = 2;
    link.base_index = 500;
    link.b.delay = delay_b;
    link.a.seed = 41;
    link.b.seed = 42;
    Stream stream = build_stream(link, specs, rows);

    // Drop one A symbol or A's lock
    uint64_t at = (stream.frames[1].data_cycle + stream.frames[1].last_cycle) / 2;
    while (!stream.ports[at].a.first) ++at;
    if (slip == Slip::lock)
        for (uint64_t c = at; c < at + 10 * static_cast<uint64_t>(symbol_cycles); ++c) stream.ports[c].a.lock = false;
    if (slip == Slip::symbol)
        for (int i = 0; i < 2; ++i) stream.ports[at + i].a.valid = false;
    bench.load(stream.ports);

    // Reset the unit between A's and B's copies of one symbol
    if (slip == Slip::reset) {
        bench.run_until(bench.cycle() + at + 4);
        bench.write(reg_command, 1);
        bench.expected.clear();
        bench.restart_model();
    }
    bench.drain(rows);
    bench.compare_frames(name);
    bench.compare_counters(name);
    std::vector<std::vector<uint16_t>> later;
    for (size_t f = 2; f < specs.size(); ++f) later.push_back(frame_words(specs[f].header, specs[f].payload));
    int found = 0;
    for (const auto& frame : later) found += std::find(bench.delivered.begin(), bench.delivered.end(), frame) != bench.delivered.end();
    check(found == static_cast<int>(later.size()), "%s: %d of the %zu frames after the damaged one decode", name,
          found, later.size());
}

// Strobe track of one antenna. Each strobe carries the symbol whose centre
// is nearest, weaker the further the strobe lies from it.
struct Track {
    double delay = 0.0;
    double level = 40.0;
    double noise = 8.0;
    unsigned amp = 1000;
    bool sends = true;
    bool lock = true;
    uint64_t seed = 1;

    // strobe spacing less 4 index steps from a symbol time on
    std::vector<std::pair<double, double>> drift;

    // samples lost at a symbol time, then the timing pulled back per strobe
    double lose_at = -1.0;
    int lose = 0;
    double pull = 0.05;

    // signal gone from a symbol time on, the strobes then drifting
    double silent_at = -1.0;
    double silent_drift = 0.0;
};

struct StrobeLink {
    int bits = 2;
    unsigned base_index = 3000;
    int lead_symbols = 40;
    int tail_symbols = 40;
    Track a, b;
};

struct Strobes {
    std::vector<Port> ports;
    std::vector<uint64_t> frame_cycles;
    size_t strobes_a = 0;
    uint64_t event_cycle = 0;
};

// Place one antenna's strobes, and note the cycle of its first strobe at or after a time
size_t place_track(std::vector<Port>& ports, const Track& track, bool side_b, const Bits& air, int bits,
                   unsigned base_index, double event_time, uint64_t* event_cycle) {
    std::mt19937_64 rng(track.seed);
    std::normal_distribution<double> gauss(0.0, 1.0);
    const long symbols = static_cast<long>(air.size() / bits);
    double time = track.delay;
    double amp = track.amp;
    bool lost = false, pulling = false, skip = false;
    size_t count = 0;
    while (time - track.delay < 4.0 * symbols - 2.0) {
        // lose samples ahead of this strobe
        if (!lost && track.lose_at >= 0.0 && time - track.delay >= track.lose_at) {
            lost = pulling = skip = true;
            time += track.lose;
        }
        const double local = time - track.delay;
        const long symbol = std::lround(local / 4.0);
        const double offset = local - 4.0 * symbol;
        const bool silent = track.silent_at >= 0.0 && local >= track.silent_at;
        const double gain = silent ? 0.0 : std::max(0.0, 1.0 - std::abs(offset) / 2.0);
        if (silent && plant != "faint") amp = std::max(8.0, amp - amp / 16.0);

        const uint64_t cycle = 8 + static_cast<uint64_t>(std::lround(time * sample_cycles));
        if (cycle + bits + 1 >= ports.size()) ports.resize(cycle + bits + 64);
        if (event_cycle && event_time >= 0.0 && *event_cycle == 0 && local >= event_time) *event_cycle = cycle;
        if (track.sends && symbol >= 0 && symbol < symbols) {
            for (int i = 0; i < bits; ++i) {
                const double sign = air[symbol * bits + i] ? -1.0 : 1.0;
                const double value = std::round(track.level * gain * sign + track.noise * gauss(rng));
                SoftInput& in = side_b ? ports[cycle + i].b : ports[cycle + i].a;
                in.valid = true;
                in.first = i == 0;
                in.value = static_cast<int>(std::clamp(value, -127.0, 127.0));
                in.index = (base_index + static_cast<unsigned>(std::lround(time))) & 0xFFFFu;
                in.amp = std::min(4095u, static_cast<unsigned>(amp));
                in.skip = i == 0 && skip && plant != "skip";
            }
            ++count;
        }
        skip = false;

        // step to the next strobe
        double step = 4.0;
        for (const auto& [from, rate] : track.drift)
            if (local >= from) step = 4.0 + rate;
        if (silent) step += track.silent_drift;
        if (pulling) {
            const double next = local + 4.0;
            const double error = next - 4.0 * std::lround(next / 4.0);
            step -= std::clamp(error, -track.pull, track.pull);
            pulling = std::abs(error) > track.pull;
        }
        time += step;
    }
    return count;
}

// Both antennas' ports for frames between random lead and tail symbols.
// Antenna B's lock falls after antenna A's last strobe, so that A's last
// heads leave alone.
Strobes build_strobes(const StrobeLink& link, const std::vector<FrameSpec>& frames, int rows, double event_time) {
    std::mt19937_64 data_rng(link.a.seed * 7919 + link.b.seed);
    Bits air;
    std::vector<size_t> firsts;
    for (int s = 0; s < link.lead_symbols * link.bits; ++s) air.push_back(data_rng() & 1u);
    for (const FrameSpec& frame : frames) {
        firsts.push_back(air.size() / link.bits);
        append(air, marker(link.bits));
        append(air, coded_bits_of(frame, rows));
    }
    for (int s = 0; s < link.tail_symbols * link.bits; ++s) air.push_back(data_rng() & 1u);

    Strobes out;
    out.strobes_a = place_track(out.ports, link.a, false, air, link.bits, link.base_index, event_time, &out.event_cycle);
    uint64_t last_a = 0;
    for (size_t c = 0; c < out.ports.size(); ++c)
        if (out.ports[c].a.valid) last_a = c;
    place_track(out.ports, link.b, true, air, link.bits, link.base_index, -1.0, nullptr);
    out.ports.resize(out.ports.size() + 3000);
    for (size_t c = 0; c < out.ports.size(); ++c) {
        out.ports[c].a.lock = link.a.lock;
        out.ports[c].b.lock = link.b.lock && c <= last_a + 2;
    }
    for (size_t first : firsts)
        out.frame_cycles.push_back(8 + static_cast<uint64_t>(std::lround((4.0 * first + link.a.delay) * sample_cycles)));
    return out;
}

struct StrobeExpect {
    int gaps = 0;
    int sync_losses = 0;
    bool every_frame = true;
    int faint_within = 0;

    // After the flagged symbol the search acquires only on a window of 32
    // symbols that all follow it, and no frame fails its CRC.
    bool fresh_search = false;
};

// Run one strobe case: frames word for word with the model, every combined
// symbol one of antenna A's strobes, the flagged symbols and sync losses as
// expected, and the data frames that start after the event delivered
void run_strobes(const char* name, const StrobeLink& link, int frames, double event_time, const StrobeExpect& expect) {
    const int rows = 4;
    DecoderConfig config = base_config(link.bits, rows);
    Bench bench;
    bench.power_on(config);
    bench.stall = 0.2;
    std::mt19937_64 rng(4100 + frames);
    const std::vector<FrameSpec> specs = random_frames(frames, rows, rng);
    const Strobes strobes = build_strobes(link, specs, rows, event_time);
    bench.load(strobes.ports);

    // Count the combined symbols and the flagged ones after the first, which
    // carries the flag of the time before traffic
    size_t symbols = 0;
    int gaps = 0;
    uint64_t faint_cycle = 0;

    // Number the symbols as the sync takes them from its FIFO, in arrival
    // order. The acquisition strobe is read ahead of the pop count, because
    // the next pop can be due in the cycle of the strobe.
    size_t popped = 0, flagged = 0;
    unsigned bad_at_flag = 0;
    std::vector<size_t> acquired_at;
    bench.probe = [&]() {
        auto& root = bench.root();
        if (root.decoder__DOT__acquired) acquired_at.push_back(popped);
        if (root.decoder__DOT__sync__DOT__pop) ++popped;
        if (root.decoder__DOT__sym_valid) {
            if (symbols > 0 && root.decoder__DOT__sym_gap) {
                ++gaps;
                flagged = symbols + 1;
                bad_at_flag = root.decoder__DOT__frames_bad;
            }
            ++symbols;
        }
        if (faint_cycle == 0 && strobes.event_cycle && bench.cycle() > strobes.event_cycle &&
            !root.decoder__DOT__usable_b)
            faint_cycle = bench.cycle();
    };
    bench.drain(rows);
    bench.probe = nullptr;
    bench.compare_frames(name);
    bench.compare_counters(name);

    const size_t model_symbols = bench.model->combined().size() / link.bits;
    check(symbols == strobes.strobes_a && model_symbols == strobes.strobes_a,
          "%s: %zu combined symbols in the RTL and %zu in the model for antenna A's %zu strobes", name, symbols,
          model_symbols, strobes.strobes_a);
    const uint32_t losses = bench.read(reg_sync_losses);
    check(gaps == expect.gaps && static_cast<int>(losses) == expect.sync_losses,
          "%s: %d symbols flagged after missing ones and SYNC_LOSSES %u, expected %d and %d", name, gaps, losses,
          expect.gaps, expect.sync_losses);

    // acquisitions and bad frames after the flagged symbol
    if (expect.fresh_search) {
        long first = -1;
        int early = 0;
        for (size_t at : acquired_at) {
            if (at < flagged) continue;
            if (first < 0) first = static_cast<long>(at - flagged);
            early += at < flagged + static_cast<size_t>(marker_symbols);
        }
        check(flagged > 0 && first >= 0 && early == 0,
              "%s: first acquisition on symbol %+ld from the flagged symbol %zu, %d acquisitions within its 32 "
              "successors, none allowed",
              name, first, flagged, early);
        const unsigned bad = bench.read(reg_frames_bad) - bad_at_flag;
        check(flagged > 0 && bad == 0, "%s: FRAMES_BAD rises by %u after the flagged symbol, expected 0", name, bad);
    }

    // data frames starting after the event, or every data frame
    int wanted_frames = 0, found = 0;
    for (size_t f = 0; f < specs.size(); ++f) {
        if (is_fill(specs[f])) continue;
        if (!expect.every_frame && strobes.frame_cycles[f] <= strobes.event_cycle) continue;
        ++wanted_frames;
        const auto words = frame_words(specs[f].header, specs[f].payload);
        found += std::find(bench.delivered.begin(), bench.delivered.end(), words) != bench.delivered.end();
    }
    check(found == wanted_frames, "%s: %d of the %d data frames %s delivered (%zu delivered in all)", name, found,
          wanted_frames, expect.every_frame ? "sent" : "that start after the event", bench.delivered.size());
    if (expect.faint_within > 0) {
        const double after = faint_cycle ? (faint_cycle - strobes.event_cycle) / symbol_cycles : -1.0;
        check(faint_cycle != 0 && after <= expect.faint_within,
              "%s: antenna B, still locked, stops counting as usable %.1f symbols after its signal goes, limit %d",
              name, after, expect.faint_within);
    }
}

// Antennas whose strobes drift apart, lose samples or lose their signal
void test_strobes() {
    const double symbol_time = 4.0;
    StrobeLink link;
    link.b.delay = 1.0;
    link.a.seed = 61;
    link.b.seed = 62;

    // B drifts 1.5 symbols late, back to half a symbol early and home, both locked
    StrobeLink drift = link;
    drift.b.drift = {{300 * symbol_time, 0.04}, {450 * symbol_time, -0.04}, {650 * symbol_time, 0.04},
                     {700 * symbol_time, 0.0}};
    run_strobes("strobes, B drifts 6 index steps late and 2 early", drift, 12, -1.0, {});

    // B alone loses 10 us of samples and pulls its timing back
    for (const auto& [delay, lose] : {std::pair{1.0, 81}, {1.0, 82}, {2.0, 81}, {2.0, 82}, {2.0, 83}}) {
        StrobeLink one = link;
        one.b.delay = delay;
        one.b.lose_at = 420 * symbol_time;
        one.b.lose = lose;
        const std::string name = "strobes, B " + std::to_string(static_cast<int>(delay)) + " steps late loses " +
                                 std::to_string(lose) + " samples";
        run_strobes(name.c_str(), one, 12, one.b.lose_at, {});
    }

    // B, the stronger antenna, loses 82 samples and rejoins half a symbol
    // off with random signs. Its first pair is a guess of the neighbour, and
    // every turn of the later branch must leave A's symbols alone.
    StrobeLink rejoin = link;
    rejoin.b.delay = 0.0;
    rejoin.a.amp = 700;
    rejoin.b.lose_at = 420 * symbol_time;
    rejoin.b.lose = 82;
    rejoin.b.pull = 0.01;
    run_strobes("strobes, stronger B rejoins half a symbol off", rejoin, 12, rejoin.b.lose_at, {});

    // Both lose 5 samples, about 0.6 us, and the frame sync searches again
    StrobeLink both = link;
    both.a.lose_at = both.b.lose_at = 530 * symbol_time;
    both.a.lose = both.b.lose = 5;
    StrobeExpect searched;
    searched.gaps = 1;
    searched.sync_losses = 1;
    searched.every_frame = false;
    searched.fresh_search = true;
    run_strobes("strobes, both antennas lose 5 samples", both, 12, both.a.lose_at, searched);

    // Both lose 5 samples, and with them symbol 28 of the marker of frame 5
    // (symbols 560 to 591), while the sync checks that marker. A window
    // reaching back across the flagged symbol holds 28 marker symbols in
    // place and passes one symbol late.
    StrobeLink marker_loss = link;
    marker_loss.a.lose_at = marker_loss.b.lose_at = 588 * symbol_time;
    marker_loss.a.lose = marker_loss.b.lose = 5;
    run_strobes("strobes, both antennas lose 5 samples late in a marker", marker_loss, 12, marker_loss.a.lose_at,
                searched);

    // A alone, with B unlocked, loses 5 samples
    StrobeLink lone = both;
    lone.b.sends = false;
    lone.b.lock = false;
    run_strobes("strobes, A alone with B unlocked loses 5 samples", lone, 12, lone.a.lose_at, searched);

    // B's signal goes while its demodulator keeps lock and its strobes wander
    StrobeLink silent = link;
    silent.b.silent_at = 470 * symbol_time;
    silent.b.silent_drift = 0.06;
    StrobeExpect faint;
    faint.faint_within = 48;
    run_strobes("strobes, B silent and still locked", silent, 12, silent.b.silent_at, faint);
}

// Random configurations
void test_random(int runs) {
    std::mt19937_64 rng(2024);
    for (int run = 0; run < runs; ++run) {
        const int bits = 1 + static_cast<int>(rng() % 3);
        const int rows = run == 0 ? 4 : 4 + static_cast<int>(rng() % 56);
        DecoderConfig config = base_config(bits, rows);
        config.scale = run == 4 ? 0 : run % 5 == 4 ? static_cast<int>(rng() % 16) : 5 + static_cast<int>(rng() % 3);
        config.flywheel_misses = static_cast<int>(rng() % 4);
        const uint32_t acquire_written = static_cast<uint32_t>(rng());
        const uint32_t flywheel_written = static_cast<uint32_t>(rng());
        config.acquire_threshold = static_cast<int>(acquire_written & setting_mask);
        config.flywheel_threshold = static_cast<int>(flywheel_written & setting_mask);
        config.ber_enable = rng() & 1u;
        config.enable_a = run % 7 != 3;
        config.enable_b = run % 7 != 5;

        // Use out-of-range encodings
        uint32_t rows_written = rows;
        uint32_t control = control_word(config);
        if (run == 5) {
            config.rows = rows_min;
            rows_written = 1;
        }
        if (run % 4 == 2) {
            config.rows = rows_max;
            rows_written = 60 + rng() % 4;
        }
        if (run % 4 == 3 && bits == 1) control &= ~0xCu;

        Bench bench;
        bench.power_on(config, false);
        bench.write(reg_control, control);
        bench.write(reg_rows, rows_written);
        bench.write(reg_scale, plant == "scale" ? config.scale + 1 : config.scale);
        bench.write(reg_acquire, acquire_written);
        bench.write(reg_flywheel, flywheel_written);
        bench.stall = 0.4 * std::generate_canonical<double, 32>(rng);

        const int frames = std::max(2, 12 - config.rows / 6);
        const std::vector<FrameSpec> specs = random_frames(frames, config.rows, rng, 3 + rng() % 3, 4 + rng() % 3);
        Link link;
        link.bits = bits;
        link.base_index = rng() & 0xFFFF;
        link.spacing = symbol_cycles - (rng() % 3);
        link.lead_symbols = rng() % 40;
        link.a.level = 20.0 + rng() % 40;
        link.b.level = 20.0 + rng() % 40;
        const unsigned amp_ranges[] = {16, 256, 4096};
        link.a.amp = rng() % amp_ranges[rng() % 3];
        link.b.amp = rng() % amp_ranges[rng() % 3];
        if (run == 4) link.a.amp = link.b.amp = 1;
        if (run == 5) link.a.amp = link.b.amp = 2000;
        link.a.noise = rng() % 30;
        link.b.noise = rng() % 30;
        link.a.delay = rng() % 3;
        link.b.delay = rng() % 3;
        link.a.seed = rng();
        link.b.seed = rng();
        bench.load(build_stream(link, specs, config.rows).ports);
        bench.drain(config.rows);
        char label[160];
        std::snprintf(label, sizeof label, "random %d (%d bits, ROWS %u, CONTROL 0x%02x, SCALE %d, ACQUIRE %d, FLYWHEEL %d)",
                      run, bits, rows_written, control, config.scale, config.acquire_threshold,
                      config.flywheel_threshold);
        bench.compare_frames(label);
        bench.compare_counters(label);
    }
}

// Register reset values and widths
void test_registers() {
    Bench bench;
    bench.power_on(base_config(2, 59), false);
    struct Reset {
        const char* name;
        unsigned offset;
        uint32_t value;
        uint32_t mask;
    };
    const Reset table[] = {
        {"CONTROL", reg_control, 0x4B, 0x7F},
        {"ROWS", reg_rows, 59, 0x3F},
        {"SCALE", reg_scale, 7, 0xF},
        {"ACQUIRE", reg_acquire, acquire_reset, setting_mask},
        {"FLYWHEEL", reg_flywheel, flywheel_reset, setting_mask},
    };
    std::string bad;
    for (const Reset& row : table) {
        const uint32_t got = bench.read(row.offset);
        if (got != row.value) bad += std::string(" ") + row.name + "=" + std::to_string(got);
    }
    for (unsigned offset = reg_status; offset <= reg_correlation; ++offset) {
        const uint32_t got = bench.read(offset);
        if (got != 0) bad += " offset " + std::to_string(offset) + "=" + std::to_string(got);
    }
    for (unsigned offset : {0x06u, 0x0Fu, 0x1Bu, 0x80u, 0xFFu}) {
        const uint32_t got = bench.read(offset);
        if (got != 0) bad += " unmapped " + std::to_string(offset) + "=" + std::to_string(got);
    }
    check(bad.empty(), "registers: reset values and unmapped offsets read as the chapter gives%s", bad.c_str());

    bad.clear();
    for (const Reset& row : table) {
        bench.write(row.offset, 0xFFFFFFFFu);
        const uint32_t ones = bench.read(row.offset);
        bench.write(row.offset, 0xA5A5A5A5u);
        const uint32_t pattern = bench.read(row.offset);
        if (ones != row.mask || pattern != (0xA5A5A5A5u & row.mask))
            bad += std::string(" ") + row.name + "=" + std::to_string(ones) + "," + std::to_string(pattern);
        bench.write(row.offset, row.value);
    }
    check(bad.empty(), "registers: every configuration field holds exactly its width%s", bad.c_str());

    // Read back every marker setting
    bad.clear();
    for (unsigned offset : {reg_acquire, reg_flywheel})
        for (uint32_t setting = 0; setting <= setting_mask; ++setting) {
            bench.write(offset, setting | 0x5A5A5A58u);
            const uint32_t got = bench.read(offset);
            if (got != setting)
                bad += " offset " + std::to_string(offset) + " setting " + std::to_string(setting) + "=" +
                       std::to_string(got);
        }
    bench.write(reg_acquire, acquire_reset);
    bench.write(reg_flywheel, flywheel_reset);
    check(bad.empty(), "registers: ACQUIRE and FLYWHEEL read back each setting 0 to 3 written with bits 31:2 "
          "mixed%s", bad.c_str());

    // Write through two copies
    bench.write(reg_scale, 3);
    bench.tick(0b011, reg_scale, 5);
    bench.tick();
    const uint32_t two = bench.read(reg_scale);
    bench.tick(0b100, reg_scale, 9);
    bench.tick();
    const uint32_t one = bench.read(reg_scale);

    // Outvote one copy's address or data
    bench.write(reg_acquire, 3);
    bench.write_copies({reg_scale, reg_scale, reg_acquire}, {4, 4, 4});
    const uint32_t scale_voted = bench.read(reg_scale);
    const uint32_t acquire_kept = bench.read(reg_acquire);
    bench.write_copies({reg_flywheel, reg_flywheel, reg_flywheel}, {2, 3, 2});
    const uint32_t flywheel_voted = bench.read(reg_flywheel);
    check(scale_voted == 4 && acquire_kept == 3 && flywheel_voted == 2,
          "registers: a write with one copy's address or data astray lands by the vote (SCALE %u, ACQUIRE %u, "
          "FLYWHEEL %u)", scale_voted, acquire_kept, flywheel_voted);

    // Read right after a write
    bench.tick(7, reg_acquire, 1);
    const uint32_t next = bench.read(reg_acquire);
    const uint32_t later = bench.read(reg_acquire);
    note("ACQUIRE read in the cycle after a write of 1 returns %u, one cycle later %u", next, later);
    check(two == 5 && one == 5, "registers: SCALE takes a two-copy write (%u) and ignores a one-copy write (%u)", two,
          one);
}

// One mode, mixed frames
void test_mode(int bits, int rows, int frames, double noise, double stall, uint64_t seed, const char* name) {
    Bench bench;
    DecoderConfig config = base_config(bits, rows);
    if (bits == 1) {
        config.acquire_threshold = 3;
        config.flywheel_threshold = 1;
    }
    bench.power_on(config);
    bench.stall = stall;

    std::mt19937_64 rng(seed);
    const std::vector<FrameSpec> specs = random_frames(frames, rows, rng, 4, 5);
    Link link;
    link.bits = bits;
    link.base_index = rng() & 0xFFFF;
    link.a.noise = noise;
    link.b.noise = noise;
    link.a.seed = seed + 1;
    link.b.seed = seed + 2;
    link.b.level = 30.0;
    link.b.amp = 700;
    link.b.delay = 1;
    const Stream stream = build_stream(link, specs, rows);
    bench.load(stream.ports);
    bench.drain(rows);
    bench.compare_frames(name);
    bench.compare_counters(name);

    // Check against the sent frames
    if (noise == 0.0) {
        const auto words = sent_words(specs);
        check(bench.delivered == words, "%s: the delivered frames are the %zu data frames sent, fill and CRC errors dropped",
              name, words.size());
        int bad = 0, fill = 0;
        for (const FrameSpec& frame : specs) {
            bad += frame.crc_error_bit >= 0;
            fill += is_fill(frame) && frame.crc_error_bit < 0;
        }
        const uint32_t good_count = bench.read(reg_frames_good);
        const uint32_t bad_count = bench.read(reg_frames_bad);
        check(good_count == uint32_t(frames - bad) && bad_count == uint32_t(bad),
              "%s: FRAMES_GOOD %u (sent %d, %d of them fill) and FRAMES_BAD %u (sent %d)", name, good_count,
              frames - bad, fill, bad_count, bad);
    }
}

// Branch pairing
void test_pairing(int delay_a, int delay_b, unsigned base_index, const char* name, bool expect_clean = true) {
    Bench bench;
    const int rows = 8;
    DecoderConfig config = base_config(2, rows);
    bench.power_on(config);
    bench.stall = 0.3;

    std::mt19937_64 rng(base_index + delay_a * 10 + delay_b);
    const std::vector<FrameSpec> specs = random_frames(4, rows, rng);
    Link link;
    link.bits = 2;
    link.base_index = base_index;
    link.lead_symbols = 4;
    link.a.delay = delay_a;
    link.b.delay = delay_b;
    link.a.noise = 20.0;
    link.b.noise = 20.0;
    link.a.seed = 31;
    link.b.seed = 32;
    Stream stream = build_stream(link, specs, rows);

    // Shift the RTL's B index
    if (plant == "window")
        for (Port& port : stream.ports)
            if (port.b.valid) port.b.index = (port.b.index + 1) & 0xFFFF;
    bench.load(stream.ports);
    if (plant == "window") {
        bench.model.reset();
        auto model = std::make_unique<Model>(config);
        Stream model_stream = build_stream(link, specs, rows);
        size_t position = 0;
        bench.probe = [&]() {
            if (position < model_stream.ports.size()) {
                const Port& port = model_stream.ports[position++];
                model->cycle(port.a, port.b);
                for (auto& frame : model->frames()) bench.expected.push_back(frame);
                model->frames().clear();
            }
        };
        bench.drain(rows);
        bench.probe = nullptr;
        bench.model = std::move(model);
    } else {
        bench.drain(rows);
    }
    bench.compare_frames(name);
    bench.compare_counters(name);
    if (expect_clean)
        check(bench.delivered.size() == sent_words(specs).size(), "%s: all %zu data frames decode", name,
              sent_words(specs).size());
}

// Faded and dead antenna
void test_diversity(bool weak_a) {
    const int rows = 8;
    const char* frames_text = std::getenv("DIVERSITY_FRAMES");
    const int frames = frames_text ? std::atoi(frames_text) : plant == "diversity" ? 60 : 600;
    struct Variant {
        const char* name;
        bool enable_b;
        bool sends;
        bool lock;
        bool signal;
        double level;
        unsigned amp;
        bool judged;
    };
    const double fade = std::pow(10.0, -18.0 / 20.0);
    Variant variants[] = {
        {"good antenna alone", false, true, true, true, 40.0, 1000, true},
        {"other 18 dB down", true, true, true, true, 40.0 * fade, static_cast<unsigned>(1000 * fade), true},
        {"other dead, locked and silent", true, false, true, false, 0.0, 0, true},
        {"other dead, unlocked", true, true, false, false, 0.0, 120, true},
        {"other dead, locked on noise with amplitude 120", true, true, true, false, 0.0, 120, false},
    };

    // Invert the other antenna
    if (plant == "diversity") variants[1] = {"other inverted", true, true, true, true, -40.0, 1000, true};

    std::mt19937_64 rng(77);
    const std::vector<FrameSpec> specs = random_frames(frames, rows, rng);
    const auto words = sent_words(specs);
    std::vector<bool> alone_good;
    int alone = -1;
    for (const Variant& variant : variants) {
        Bench bench;
        DecoderConfig config = base_config(2, rows);
        config.enable_b = variant.enable_b;
        config.scale = 6;
        if (weak_a) std::swap(config.enable_a, config.enable_b);
        bench.power_on(config);
        bench.stall = 0.2;
        Link link;
        link.bits = 2;
        link.base_index = 65000;
        link.a.level = 40.0;
        link.a.noise = 35.0;
        link.a.seed = 501;
        link.b.level = variant.level;
        link.b.noise = 35.0;
        link.b.amp = variant.amp;
        link.b.sends = variant.sends;
        link.b.lock = variant.lock;
        link.b.signal = variant.signal;
        link.b.delay = 1;
        link.b.seed = 502;
        if (weak_a) {
            std::swap(link.a, link.b);
            std::swap(link.a.delay, link.b.delay);
        }
        bench.load(build_stream(link, specs, rows).ports);
        bench.drain(rows);
        std::string label = std::string(weak_a ? "diversity, A weak, " : "diversity, B weak, ") + variant.name;
        bench.compare_frames(label);
        bench.compare_counters(label);

        // Frames of this variant that arrived intact
        std::vector<bool> good_frames(words.size(), false);
        size_t next = 0;
        for (const auto& frame : bench.delivered) {
            while (next < words.size() && words[next] != frame) ++next;
            if (next < words.size()) good_frames[next++] = true;
        }
        const int good = static_cast<int>(std::count(good_frames.begin(), good_frames.end(), true));
        if (alone < 0) {
            alone = good;
            alone_good = good_frames;
            note("%s delivers %d of %zu frames (frame error rate %.3f)", label.c_str(), good, words.size(),
                 1.0 - double(good) / words.size());
            check(good > 0 && good < static_cast<int>(words.size()),
                  "%s: on the slope (%d of %zu), so the comparison means something", label.c_str(), good,
                  words.size());
            continue;
        }
        int lost = 0, gained = 0;
        for (size_t f = 0; f < words.size(); ++f) {
            lost += alone_good[f] && !good_frames[f];
            gained += !alone_good[f] && good_frames[f];
        }
        if (variant.judged)
            check(good >= alone, "%s: %d of %zu frames (%d lost, %d gained against the good antenna alone), no fewer "
                  "than it alone (%d)", label.c_str(), good, words.size(), lost, gained, alone);
        else
            note("%s: %d of %zu frames (%d lost, %d gained against the good antenna alone), measured only",
                 label.c_str(), good, words.size(), lost, gained);
    }
}

// PRBS and bit-error counter
void test_prbs() {
    Bench bench;
    const int rows = 8;
    DecoderConfig config = base_config(2, rows);
    config.ber_enable = true;
    bench.power_on(config);
    bench.stall = 0.3;

    Prbs15 source(0x1D3);
    std::vector<FrameSpec> specs;
    int planted = 0;
    for (int f = 0; f < 10; ++f) {
        FrameSpec frame;
        if (f == 4) {
            frame.header = fill_header(f);
            frame.payload = fill_payload(rows);
        } else {
            frame.header = pack_header({1, FrameType::data, unsigned(f)});
            frame.payload = source.bits(payload_bits(rows));
            if (f >= 2 && f != 6) {
                frame.payload[10 + f] ^= 1u;
                ++planted;
            }
            if (f == 7) frame.crc_error_bit = 5;
        }
        specs.push_back(frame);
    }
    Link link;
    link.bits = 2;
    link.a.noise = 10.0;
    link.b.noise = 10.0;
    link.a.seed = 61;
    link.b.seed = 62;
    bench.load(build_stream(link, specs, rows).ports);
    bench.drain(rows);
    bench.compare_frames("prbs");
    bench.compare_counters("prbs");

    // Check the BER_ERRORS copy
    bench.write(reg_command, 2);
    bench.run(4);
    const uint32_t stale = bench.read(reg_ber_errors);
    const uint32_t cleared = bench.read(reg_ber_bits);
    const uint32_t after = bench.read(reg_ber_errors);
    const DecoderCounters& counts = bench.model->counters();
    check(counts.ber_errors == uint64_t(planted) && stale == uint32_t(planted) && cleared == 0 && after == 0,
          "prbs: %d planted payload errors counted by the model (%llu) and the RTL (%u), cleared to %u and %u", planted,
          static_cast<unsigned long long>(counts.ber_errors), stale, cleared, after);
    const uint32_t status = bench.read(reg_status);
    check(((status >> 2) & 1u) == (bench.model->prbs_locked() ? 1u : 0u) && bench.model->prbs_locked(),
          "prbs: STATUS shows the checker locked (0x%02x)", status);
}

// Checker loses lock on an error burst and finds it again
void test_prbs_loss() {
    Bench bench;
    const int rows = 8;
    DecoderConfig config = base_config(3, rows);
    config.ber_enable = true;
    bench.power_on(config);
    Prbs15 source(0x2A1);
    std::vector<FrameSpec> specs;
    for (int f = 0; f < 6; ++f) {
        FrameSpec frame;
        frame.header = pack_header({2, FrameType::data, unsigned(f)});
        frame.payload = source.bits(payload_bits(rows));
        if (f == 2)
            for (int i = 0; i < 100; ++i)
                if (i % 10 < 7) frame.payload[2 + i] ^= 1u;
        specs.push_back(frame);
    }
    Link link;
    link.bits = 3;
    link.a.noise = 8.0;
    link.b.noise = 8.0;
    bench.load(build_stream(link, specs, rows).ports);
    const uint64_t burst_end = bench.cycle() + build_stream(link, specs, rows).frames[3].data_cycle + 4000;
    bench.run_until(burst_end);
    const uint32_t lost_status = bench.read(reg_status);
    const bool model_lost = !bench.model->prbs_locked();
    bench.drain(rows);
    bench.compare_frames("prbs loss");
    bench.compare_counters("prbs loss");
    const uint32_t status = bench.read(reg_status);
    check(((status >> 2) & 1u) && bench.model->prbs_locked() && (model_lost ? !((lost_status >> 2) & 1u) : true),
          "prbs loss: 70 errors in 100 bits %s lock (STATUS 0x%02x after the burst), locked again at the end (0x%02x)",
          model_lost ? "drop" : "keep", lost_status, status);
}

// Full frames and decode time
void test_full_frames(int bits, int frames, const char* name) {
    Bench bench;
    const int rows = 59;
    DecoderConfig config = base_config(bits, rows);
    bench.power_on(config);
    bench.stall = 0.1;

    std::mt19937_64 rng(900 + bits);
    const std::vector<FrameSpec> specs = random_frames(frames, rows, rng);
    Link link;
    link.bits = bits;
    link.lead_symbols = 2;
    link.tail_symbols = 40;
    link.a.noise = 25.0;
    link.b.noise = 25.0;
    link.a.seed = 71;
    link.b.seed = 72;
    link.b.delay = 2;
    const Stream stream = build_stream(link, specs, rows);
    bench.load(stream.ports);
    RamTrace trace;
    trace_ram(bench, trace);

    // Poll the decoding flag
    int longest = 0, runs = 0, high = 0;
    bool was_high = false;
    uint64_t rise = 0;
    const uint64_t end = bench.cycle() + stream.ports.size() + 18 * 18 * rows + 3000;
    while (bench.cycle() < end) {
        const bool decoding = (bench.read(reg_status) >> 5) & 1u;
        if (decoding && !was_high) rise = bench.cycle();
        if (!decoding && was_high) {
            high = static_cast<int>(bench.cycle() - rise);
            longest = std::max(longest, high);
            ++runs;
        }
        was_high = decoding;
        bench.tick();
    }
    bench.drain(rows);
    bench.probe = nullptr;
    bench.compare_frames(name);
    bench.compare_counters(name);

    // Check the sweep under traffic
    std::vector<uint64_t> last(2048, 0), gap(2048, 0);
    for (const Event& event : trace.scrubs) {
        if (last[event.addr]) gap[event.addr] = std::max(gap[event.addr], event.cycle - last[event.addr]);
        last[event.addr] = event.cycle;
    }
    const uint64_t widest = *std::max_element(gap.begin(), gap.end());
    const size_t unmeasured = std::count(gap.begin(), gap.end(), uint64_t{0});
    check(unmeasured == 0 && widest <= 900000,
          "%s: every word scrubbed again within %llu cycles (%.0f us) under traffic, limit 10 ms", name,
          static_cast<unsigned long long>(widest), widest / 90.0);
    const int limit = (plant == "timing" ? 17 : cycles_per_bit_limit) * 18 * rows;
    check(runs == frames && longest > 0 && longest <= limit,
          "%s: %d decodes, longest %d cycles = %.2f cycles per decoded bit, limit %d", name, runs, longest,
          double(longest) / (18 * rows), limit);

    // Measure input to output
    if (!bench.first_word_cycle.empty() && !stream.frames.empty()) {
        const int64_t span = int64_t(bench.first_word_cycle.front()) - int64_t(stream.frames.front().last_cycle);
        note("%s: %lld cycles from the first frame's last soft bit to its first word", name,
             static_cast<long long>(span));
    }
}

// Output held across frames
void test_hold() {
    Bench bench;
    const int rows = 8;
    DecoderConfig config = base_config(3, rows);
    bench.power_on(config);
    bench.allow_drops = true;
    bench.stall = 0.3;

    std::mt19937_64 rng(4040);
    const std::vector<FrameSpec> specs = random_frames(8, rows, rng);
    Link link;
    link.bits = 3;
    link.a.noise = 10.0;
    link.b.noise = 10.0;
    const Stream stream = build_stream(link, specs, rows);
    bench.load(stream.ports);
    bench.run_until(stream.frames[2].data_cycle);
    bench.hold = true;
    bench.run_until(stream.frames[7].data_cycle);
    bench.hold = false;
    bench.drain(rows);
    const uint32_t dropped = bench.read(reg_frames_dropped);
    check(bench.mismatches == 0 && bench.skipped > 0 && dropped == uint32_t(bench.skipped),
          "hold: %zu frames delivered in order, %d skipped, FRAMES_DROPPED %u", bench.delivered.size(), bench.skipped,
          dropped);
    bench.compare_counters("hold");
}

// Resets in mid-frame
void test_resets() {
    const int rows = 8;
    DecoderConfig config = base_config(2, rows);
    config.acquire_threshold = 2;
    config.flywheel_misses = 1;
    std::mt19937_64 rng(5150);
    const std::vector<FrameSpec> specs = random_frames(9, rows, rng);
    Link link;
    link.bits = 2;
    link.a.noise = 15.0;
    link.b.noise = 15.0;
    link.a.seed = 81;
    link.b.seed = 82;
    const Stream stream = build_stream(link, specs, rows);

    Bench bench;
    bench.power_on(config);
    bench.stall = 0.3;
    bench.load(stream.ports);

    // Find a gap mid-frame
    auto gap_in = [&](int frame) {
        const uint64_t middle = (stream.frames[frame].data_cycle + stream.frames[frame].last_cycle) / 2;
        uint64_t at = middle;
        while (stream.ports[at].a.valid || stream.ports[at].b.valid || stream.ports[at + 1].a.valid ||
               stream.ports[at + 1].b.valid)
            ++at;
        return at + 2;
    };

    // Reset through COMMAND
    bench.run_until(gap_in(1) - 1);
    bench.compare_counters("unit reset, before");
    bench.run_until(gap_in(1));
    bench.write(reg_command, 1);
    bench.restart_model();
    int wrong = 0;
    for (int c = 0; c < 12; ++c)
        if (bench.read(reg_control) != control_word(config)) ++wrong;
    const uint32_t good_after = bench.read(reg_frames_good);
    check(wrong == 0 && good_after == 0,
          "unit reset: CONTROL reads its configuration in each of the 12 cycles after the strobe (%d wrong), "
          "FRAMES_GOOD cleared (%u)",
          wrong, good_after);

    // Clear counters mid-frame
    bench.run_until(gap_in(3));
    bench.compare_counters("unit reset, two frames later");
    bench.write(reg_command, 2);
    bench.base = bench.model->counters();
    bench.run(6);
    bench.compare_counters("counters cleared");

    // Reset the datapath, then read beside a soft bit
    uint64_t symbol_at = gap_in(5);
    while (!stream.ports[symbol_at].a.first) ++symbol_at;
    bench.run_until(symbol_at - 4);
    bench.valid_in_reset = 0;
    bench.set_reset(true, false);
    bench.run(4);
    bench.set_reset(false, false);
    bench.restart_model();
    const uint32_t control = bench.read(reg_control);
    const uint32_t good = bench.read(reg_frames_good);
    check(control == control_word(config) && good == 0,
          "datapath reset: CONTROL 0x%02x in the first cycle after, beside a soft bit, FRAMES_GOOD %u", control, good);

    // Reset every copy
    bench.run_until(gap_in(7) - 4);
    bench.set_reset(true, true);
    bench.run(4);
    bench.set_reset(false, false);
    const uint32_t reset_control = bench.read(reg_control);
    check(reset_control == 0x4B, "power-on reset: CONTROL reads 0x%02x in the first cycle after", reset_control);
    bench.configure(config);
    bench.restart_model(false);
    bench.drain(rows);
    check(bench.valid_in_reset == 0, "resets: fr_valid low in every reset cycle (%d high)", bench.valid_in_reset);
    bench.compare_frames("resets");
    bench.compare_counters("resets");
    check(bench.delivered.size() >= 4, "resets: the decoder delivers frames again after each reset (%zu)",
          bench.delivered.size());
}

// Soft values of one frame sent on antenna A alone at weight 8 and SCALE 3,
// which the combiner passes through unchanged
void append_frame(std::vector<Port>& ports, const std::vector<int>& data, bool lead = false) {
    // A leading zero symbol carries the flag of the idle time before it
    std::vector<int> soft;
    if (lead) soft = {0, 0};
    for (uint8_t bit : marker(2)) soft.push_back(bit ? -7 : 7);
    soft.insert(soft.end(), data.begin(), data.end());
    for (size_t s = 0; s < soft.size() / 2; ++s) {
        const size_t at = ports.size();
        ports.resize(at + static_cast<size_t>(symbol_cycles));
        for (size_t c = at; c < ports.size(); ++c) ports[c].a.lock = true;
        for (int i = 0; i < 2; ++i) {
            SoftInput& in = ports[at + i].a;
            in.valid = true;
            in.first = i == 0;
            in.value = soft[2 * s + i];
            in.index = (4 * s) & 0xFFFF;
            in.amp = 8;
        }
    }
}

bool decodes(const std::vector<int>& received, int rows) {
    std::vector<double> soft(received.begin(), received.end());
    Viterbi<Fixed> viterbi;
    return check_frame(viterbi.decode(deinterleave(soft, rows)), rows).crc_ok;
}

// Scrubber collision on the deinterleaver. Two strong frames of inverted
// sign fill both buffers, a datapath reset follows, and a weak frame is then
// sent after a lead-in chosen so that its write of one word lands a given
// number of cycles after the scrubber's read of that word. One bit of the
// old word is flipped shortly before that read, because the scrubber writes
// back only a corrected word and no port can plant an upset.
void test_collision() {
    const int rows = 8;
    const int count = coded_bits(rows);
    DecoderConfig config = base_config(2, rows);
    config.enable_b = false;
    config.scale = 3;
    const Secded code(12);

    std::mt19937_64 rng(6060);
    const std::vector<FrameSpec> specs = random_frames(1, rows, rng);
    const Bits data = coded_bits_of(specs[0], rows);
    std::vector<int> inverse(count), weak(count);
    for (int t = 0; t < count; ++t) {
        inverse[t] = data[t] ? 7 : -7;
        weak[t] = data[t] ? -1 : 1;
    }

    std::vector<Port> old_frames = idle_ports(20);
    append_frame(old_frames, inverse, true);
    append_frame(old_frames, inverse);
    const std::vector<Port> settle = idle_ports(8000);
    const uint64_t reset_cycles = 4;

    // Run old frames, reset, new frame
    auto run = [&](Bench& bench, uint64_t lead, const std::vector<int>* frame, uint64_t after, uint64_t& start) {
        bench.power_on(config);
        bench.load(old_frames);
        bench.run(old_frames.size());
        bench.load(settle);
        bench.run(settle.size());
        bench.set_reset(true, false);
        bench.run(reset_cycles);
        bench.set_reset(false, false);
        bench.restart_model();
        start = bench.cycle();
        std::vector<Port> ports = idle_ports(8 + lead);
        if (frame) append_frame(ports, *frame, true);
        bench.load(ports);
        bench.run(ports.size() + after);
    };

    // Trace scrubber and writer
    RamTrace idle_trace, write_trace;
    uint64_t idle_start = 0, write_start = 0;
    {
        Bench bench;
        trace_ram(bench, idle_trace);
        run(bench, 0, nullptr, 25000, idle_start);
        bench.probe = nullptr;
    }
    {
        Bench bench;
        trace_ram(bench, write_trace);
        run(bench, 0, &weak, 200, write_start);
        bench.probe = nullptr;
    }
    std::vector<Event> writes;
    for (const Event& event : write_trace.writes)
        if (event.cycle >= write_start) writes.push_back({event.cycle - write_start, event.addr});
    if (writes.size() != size_t(count / 3)) {
        check(false, "collision: the new frame writes %zu words, expected %d", writes.size(), count / 3);
        return;
    }
    const unsigned buffer = writes.front().addr;
    note("new frame written to words %u to %u from cycle %llu after the reset", buffer, writes.back().addr,
         static_cast<unsigned long long>(writes.front().cycle));

    for (int offset = -1; offset <= 4; ++offset) {
        // Pick the shortest lead
        uint64_t best_lead = UINT64_MAX, scrub_cycle = 0;
        Event chosen{0, 0};
        for (const Event& scrub : idle_trace.scrubs) {
            if (scrub.cycle < idle_start + 200) continue;
            const uint64_t at = scrub.cycle - idle_start;
            for (const Event& write : writes) {
                if (offset % 2 && write.addr == writes.back().addr) continue;
                if (write.addr != scrub.addr || int64_t(at) + offset < int64_t(write.cycle)) continue;
                const uint64_t lead = at + offset - write.cycle;
                if (lead < best_lead) {
                    best_lead = lead;
                    scrub_cycle = at;
                    chosen = write;
                }
            }
        }
        if (best_lead == UINT64_MAX) {
            check(false, "collision at offset %d: no lead-in found", offset);
            continue;
        }
        const unsigned word = chosen.addr;
        const int first = 3 * static_cast<int>(word - buffer);

        // Weaken the new frame
        std::vector<int> frame = weak;
        int radius = -1;
        for (int r = 0; r <= 24 && radius < 0; ++r) {
            std::vector<int> trial = weak;
            for (int j = 0; j < 3; ++j) {
                const int k = interleaver_source(first + j, rows);
                for (int t = 0; t < count; ++t) {
                    const int distance = std::abs(interleaver_source(t, rows) - k);
                    if (distance > 0 && distance <= r) trial[t] = 0;
                }
            }
            std::vector<int> lost = trial;
            for (int j = 0; j < 3; ++j) lost[first + j] = inverse[first + j];
            if (decodes(trial, rows) && !decodes(lost, rows)) {
                radius = r;
                frame = trial;
            }
        }
        if (radius < 0) {
            check(false, "collision at offset %d: no weak frame makes word %u matter", offset, word);
            continue;
        }

        // Upset the old word
        Bench bench;
        RamTrace trace;
        bool planted = false, overwritten = false;
        uint32_t ecc_before = 0;
        uint64_t start = 0;
        const uint64_t plant_at = scrub_cycle - 40;
        auto& root = bench.root();
        auto each = [&]() {
            const uint64_t now = bench.cycle() - start;
            if (!planted && start && bench.cycle() >= start && now == plant_at) {
                ecc_before = bench.read(reg_ecc);
                root.decoder__DOT__deinterleaver__DOT__ram__DOT__mem[word] ^= 1u;
                planted = true;
            }
            if (plant == "collision" && !overwritten && start && bench.cycle() >= start && now == scrub_cycle + 6) {
                unsigned old = 0;
                for (int j = 0; j < 3; ++j) old |= (unsigned(inverse[first + j]) & 15u) << (4 * j);
                root.decoder__DOT__deinterleaver__DOT__ram__DOT__mem[word] = code.encode(old);
                overwritten = true;
            }
        };
        bench.stall = 0.3;
        trace_ram(bench, trace);
        const std::function<void()> record = bench.probe;
        bool inside = false;
        bench.probe = [&]() {
            record();
            if (inside) return;
            inside = true;
            each();
            inside = false;
        };
        run(bench, best_lead, &frame, 0, start);
        bench.drain(rows);
        bench.probe = nullptr;
        const uint32_t ecc_after = bench.read(reg_ecc);

        bool read_seen = false, write_seen = false;
        for (const Event& event : trace.scrubs)
            read_seen |= event.addr == word && event.cycle - start == scrub_cycle;
        for (const Event& event : trace.writes)
            write_seen |= event.addr == word && int64_t(event.cycle - start) == int64_t(scrub_cycle) + offset;
        const uint32_t corrected = (ecc_after & 0xFFFF) - (ecc_before & 0xFFFF);
        const bool count_ok = offset < 0 ? corrected == 0 : offset == 0 ? corrected <= 1 : corrected == 1;
        const std::string label = "collision, write " + std::to_string(offset) + " cycles after the scrub read";
        check(planted && read_seen && write_seen,
              "%s: lead %llu, word %u read by the scrubber at %llu and written at %+d, old word upset", label.c_str(),
              static_cast<unsigned long long>(best_lead), word, static_cast<unsigned long long>(scrub_cycle), offset);
        check(count_ok, "%s: ECC corrected count rose by %u", label.c_str(), corrected);
        bench.compare_frames(label);
        check(bench.delivered.size() == 1, "%s: the weak frame, which fails with the old word (zeros within %d coded bits), is delivered",
              label.c_str(), radius);
    }
}

}  // namespace

int main(int argc, char** argv) {
    for (int i = 1; i < argc; ++i) {
        const std::string arg = argv[i];
        if (arg.rfind("--plant=", 0) == 0) plant = arg.substr(8);
        if (arg.rfind("--only=", 0) == 0) only = arg.substr(7);
        if (arg.rfind("--skip=", 0) == 0) skip = arg.substr(7);
    }
    if (!plant.empty()) std::printf("planted fault: %s\n", plant.c_str());

    if (wanted("registers")) test_registers();
    if (wanted("modes")) {
        test_mode(1, 8, 6, 0.0, 0.3, 101, "1 bit per symbol, clean");
        test_mode(2, 8, 10, 0.0, 0.3, 102, "2 bits per symbol, clean");
        test_mode(3, 8, 8, 0.0, 0.3, 103, "3 bits per symbol, clean");
        test_mode(1, 8, 6, 30.0, 0.3, 111, "1 bit per symbol, noisy");
        test_mode(2, 8, 10, 30.0, 0.3, 112, "2 bits per symbol, noisy");
        test_mode(3, 8, 8, 30.0, 0.3, 113, "3 bits per symbol, noisy");
    }
    if (wanted("pairing")) {
        test_pairing(0, 0, 1000, "pairing, same strobe");
        test_pairing(0, 1, 1000, "pairing, B one sample late");
        test_pairing(0, 2, 1000, "pairing, B two samples late");
        test_pairing(2, 0, 1000, "pairing, A two samples late");
        test_pairing(0, 2, 65536 - 4 * 150, "pairing, index wrap at 65535");
        test_pairing(1, 0, 65536 - 4 * 100 - 1, "pairing, index wrap with A late");
        test_pairing(0, 3, 1000, "pairing, B three samples late, outside the window", false);
        test_pairing_slip(1, Slip::symbol, "pairing, B one sample late, one A symbol lost");
        test_pairing_slip(1, Slip::lock, "pairing, B one sample late, A unlocked for ten symbols");
        test_pairing_slip(1, Slip::reset, "pairing, B one sample late, unit reset between A and B");
    }
    if (wanted("strobes")) test_strobes();
    if (wanted("diversity")) {
        test_diversity(false);
        test_diversity(true);
    }
    if (wanted("prbs")) {
        test_prbs();
        test_prbs_loss();
    }
    if (wanted("full")) {
        test_full_frames(3, 2, "59 rows, 3 bits per symbol");
        test_full_frames(2, 1, "59 rows, 2 bits per symbol");
        test_full_frames(1, 1, "59 rows, 1 bit per symbol");
    }
    if (wanted("sync")) test_sync();
    if (wanted("marker")) test_marker_windows();
    if (wanted("flywheel")) test_flywheel_windows();
    if (wanted("saturated")) test_saturated_lead_in();
    if (wanted("ecc")) test_ecc();
    if (wanted("ecc-clear")) test_ecc_clear();
    if (wanted("ecc-limit")) test_ecc_limit();
    if (wanted("random")) test_random(16);
    if (wanted("fuzz")) test_fuzz(9);
    if (wanted("hold")) test_hold();
    if (wanted("resets")) test_resets();
    if (wanted("copies")) test_copy_resets();
    if (wanted("pairing-slip") && only == "pairing-slip") {
        test_pairing_slip(2, Slip::symbol, "pairing, B two samples late, one A symbol lost");
        test_pairing_slip(2, Slip::lock, "pairing, B two samples late, A unlocked for ten symbols");
        test_pairing_slip(2, Slip::reset, "pairing, B two samples late, unit reset between A and B");
    }
    if (wanted("collision")) test_collision();

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
