// Antenna combining study
#include <algorithm>
#include <array>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <memory>
#include <random>
#include <stdexcept>
#include <string>
#include <vector>

#include "modem/chain.hpp"

using namespace modem;

namespace {

constexpr int carriers = 4;
constexpr std::array<int, carriers> carrier_rows = {8, 8, 8, 10};
constexpr int bad_crc_every = 7;
constexpr uint64_t burst_words = 800;
constexpr uint64_t words_per_us = 32;

// Branch state trace for one carrier over a time window
struct Trace {
    int carrier = -1;
    double from_us = 0.0, to_us = 0.0;
    double now_us = 0.0;
    int current = -1;
} trace;

struct Options {
    std::string channel = "dead";
    std::vector<std::string> rules = {"none"};
    uint64_t seed = 1;
    int seeds = 1;
    long traffic_us = 10000;
    double ebn0_db = 5.0;
    bool bursts = true;
    long start_us = 0;
    long delay_words = 0;
    bool frames = false;
    bool plant = false;
    bool lock_log = false;
};

Options parse(int argc, char** argv) {
    Options options;
    for (int k = 1; k < argc; ++k) {
        const std::string name = argv[k];
        auto value = [&]() -> std::string {
            if (k + 1 >= argc) throw std::invalid_argument("missing value for " + name);
            return argv[++k];
        };
        if (name == "--channel") options.channel = value();
        else if (name == "--rules") {
            options.rules.clear();
            std::string list = value();
            for (size_t at = 0; at <= list.size();) {
                const size_t comma = std::min(list.find(',', at), list.size());
                options.rules.push_back(list.substr(at, comma - at));
                at = comma + 1;
            }
        } else if (name == "--seed") options.seed = std::stoull(value());
        else if (name == "--seeds") options.seeds = std::stoi(value());
        else if (name == "--traffic") options.traffic_us = std::stol(value());
        else if (name == "--ebn0") options.ebn0_db = std::stod(value());
        else if (name == "--no-bursts") options.bursts = false;
        else if (name == "--start") options.start_us = std::stol(value());
        else if (name == "--delay") options.delay_words = std::stol(value());
        else if (name == "--frames") options.frames = true;
        else if (name == "--plant") options.plant = true;
        else if (name == "--lock-log") options.lock_log = true;
        else if (name == "--trace") {
            const std::string text = value();
            if (std::sscanf(text.c_str(), "%d,%lf,%lf", &trace.carrier, &trace.from_us, &trace.to_us) != 3)
                throw std::invalid_argument("--trace wants carrier,from_us,to_us");
        }
        else throw std::invalid_argument("unknown option " + name);
    }
    if (options.channel != "dead" && options.channel != "fade" && options.channel != "good" &&
        options.channel != "equal")
        throw std::invalid_argument("channel must be dead, fade, good or equal");
    return options;
}

CarrierConfig carrier_setting(int c) {
    CarrierConfig carrier = carrier_for(Waveform::dqpsk, carriers);
    carrier.rows = carrier_rows[c];
    carrier.carrier_hz = composite_carriers[c];
    carrier.prbs = false;
    return carrier;
}

// Combining rule applied to the soft-bit ports ahead of the decoder
struct Rule {
    std::string name = "none";
    int persist = 0;       // symbols of continuous lock before a branch counts
    int metric_shift = -1; // drop a branch whose lock metric is below the other's >> shift
    bool younger = false;  // and only while its lock is younger than the other's
    bool quality = false;  // weight from the lock metric instead of the amplitude
    bool track = false;    // branch counts while its metric is above zero, not only while locked
    int slow_shift = 0;    // set lock against an amplitude average of this time constant (shift)
    int set_persist = 0;   // set lock only after the set condition held this many symbols in a row
    int second = 0;        // symbols a branch must hold lock while the other branch is already locked
    bool freeze = false;   // lock accumulator takes no metric while the amplitude is twice its slow average
    bool normalized = false; // lock accumulator takes the metric shifted down by the amplitude exponent
    bool b_off = false;

    // Rules joined by '+' apply together
    static Rule from(const std::string& text) {
        const size_t plus = text.find('+');
        if (plus != std::string::npos) {
            Rule rule = from(text.substr(0, plus));
            const Rule other = from(text.substr(plus + 1));
            rule.name = text;
            rule.persist = std::max(rule.persist, other.persist);
            rule.metric_shift = std::max(rule.metric_shift, other.metric_shift);
            rule.younger = rule.younger || other.younger;
            rule.normalized = rule.normalized || other.normalized;
            rule.second = std::max(rule.second, other.second);
            return rule;
        }
        return single(text);
    }

    static Rule single(const std::string& text) {
        Rule rule;
        rule.name = text;
        if (text == "none") return rule;
        if (text == "b-off") { rule.b_off = true; return rule; }
        if (text == "quality") { rule.quality = true; return rule; }
        if (text == "track") { rule.quality = rule.track = true; return rule; }
        if (text.rfind("slowamp", 0) == 0) {
            rule.slow_shift = text.size() > 7 ? std::stoi(text.substr(7)) : 8;
            return rule;
        }
        if (text.rfind("setpersist", 0) == 0) { rule.set_persist = std::stoi(text.substr(10)); return rule; }
        if (text == "freeze") { rule.freeze = true; return rule; }
        if (text == "normalized") { rule.normalized = true; return rule; }
        if (text.rfind("second", 0) == 0) { rule.second = std::stoi(text.substr(6)); return rule; }
        if (text.rfind("persist", 0) == 0) { rule.persist = std::stoi(text.substr(7)); return rule; }
        if (text.rfind("metric", 0) == 0) { rule.metric_shift = std::stoi(text.substr(6)); return rule; }
        if (text.rfind("young", 0) == 0) {
            rule.metric_shift = std::stoi(text.substr(5));
            rule.younger = true;
            return rule;
        }
        throw std::invalid_argument("unknown rule " + text);
    }
};

// One soft bit with the demodulator state behind it
struct TaggedBit {
    SoftBit bit;
    double lock_acc;
    double symbol_amp;
    bool tracking;
};

// Branch figures per symbol, summed over a frame's air time
struct Window {
    long symbols_b = 0;
    long usable_b = 0;
    long usable_a = 0;
    double weight_ratio = 0.0;
    long weighted = 0;
};

// Down-converters, demodulators and a decoder for one carrier, with the port rule
class StudyReceiver {
public:
    StudyReceiver(const CarrierConfig& carrier, const Rule& rule, bool plant)
        : rule_(rule),
          plant_(plant),
          ddc_{Ddc<Fixed>(ddc_config(carrier)), Ddc<Fixed>(ddc_config(carrier))},
          demod_{Demod<Fixed>(demod_config(carrier)), Demod<Fixed>(demod_config(carrier))},
          decoder_(decoder_config(carrier, !rule.b_off)),
          cycles_per_output_(loop_clock * (4 << carrier.rate_code) / sample_rate),
          soft_shift_(carrier.soft_shift) {}

    void push(uint32_t index, Complex antenna0, Complex antenna1) {
        const Complex in[antennas] = {antenna0, antenna1};
        bool produced = false;
        for (int a = 0; a < antennas; ++a) {
            if (a == 1 && rule_.b_off) continue;
            const auto out = ddc_[a].step(index & 0xFFFFFFu, in[a].real(), in[a].imag());
            if (!out) continue;
            produced = true;
            bits_.clear();
            demod_[a].push(out->i, out->q, static_cast<uint16_t>(out->index), false, bits_);
            for (const SoftBit& bit : bits_) pending_[a].push_back({bit, demod_[a].lock_acc(), demod_[a].symbol_amp(), demod_[a].tracking()});
            if (!bits_.empty() && trace.current == trace.carrier && trace.now_us >= trace.from_us && trace.now_us < trace.to_us)
                std::printf("antenna_study: trace %.2f us antenna %d lock %d tracking %d metric %.4f amplitude %.4f port %.0f timing step %.5f frequency %.6f\n",
                            trace.now_us, a, bits_.front().lock, demod_[a].tracking(), demod_[a].lock_acc(),
                            demod_[a].symbol_amp(), bits_.front().amp, demod_[a].timing_step(), demod_[a].freq());
        }
        if (produced) run_cycles();
    }

    Decoder<Fixed>& decoder() { return decoder_; }
    long lock_rises() const { return lock_rises_; }
    Window take_window() {
        Window window = window_;
        window_ = {};
        return window;
    }

private:
    // Present soft bits one per loop cycle, as the library's receiver does
    void run_cycles() {
        credit_ += cycles_per_output_;
        while (credit_ >= 1.0) {
            credit_ -= 1.0;
            SoftInput port[antennas];
            for (int a = 0; a < antennas; ++a) {
                port[a].lock = lock_[a];
                if (pending_[a].empty()) continue;
                const TaggedBit tagged = pending_[a].front();
                pending_[a].pop_front();
                const SoftBit& bit = tagged.bit;
                port[a].valid = true;
                port[a].first = bit.first;
                port[a].value = static_cast<int>(std::lround(bit.value));
                port[a].index = bit.index;
                port[a].amp = static_cast<unsigned>(std::min(4095L, std::lround(bit.amp)));
                port[a].lock = rule_.track ? tagged.tracking : bit.lock;
                metric_[a] = tagged.lock_acc;

                // lock set against a slow amplitude average, cleared as before
                if (rule_.slow_shift > 0) {
                    if (bit.first) {
                        const double magnitude = tagged.symbol_amp - last_amp_[a] + std::ldexp(last_amp_[a], -4);
                        last_amp_[a] = tagged.symbol_amp;
                        slow_amp_[a] += magnitude - std::ldexp(slow_amp_[a], -rule_.slow_shift);
                        const double threshold = std::ldexp(slow_amp_[a], 4 - rule_.slow_shift);
                        slow_lock_[a] = slow_lock_[a] ? tagged.tracking : tagged.lock_acc > threshold && tagged.tracking;
                    }
                    port[a].lock = slow_lock_[a];
                }

                // lock from an accumulator that skips symbols of a sudden amplitude rise
                if (rule_.freeze) {
                    if (bit.first) {
                        const double metric = tagged.lock_acc - last_acc_[a] + std::ldexp(last_acc_[a], -8);
                        const double magnitude = tagged.symbol_amp - last_amp_[a] + std::ldexp(last_amp_[a], -4);
                        last_acc_[a] = tagged.lock_acc;
                        last_amp_[a] = tagged.symbol_amp;
                        if (++symbols_[a] <= 16) slow_amp_[a] = std::ldexp(tagged.symbol_amp, 4);
                        else slow_amp_[a] += magnitude - std::ldexp(slow_amp_[a], -8);
                        const bool rise = tagged.symbol_amp > std::ldexp(slow_amp_[a], 1 - 4);
                        shadow_[a] += (rise ? 0.0 : metric) - std::ldexp(shadow_[a], -8);
                        slow_lock_[a] = slow_lock_[a] ? shadow_[a] > 0.0 : shadow_[a] > tagged.symbol_amp;
                        frozen_ += rise;
                    }
                    port[a].lock = slow_lock_[a];
                }

                // lock from the metric over the amplitude exponent, so that a loud stretch weighs no more than a quiet one
                if (rule_.normalized) {
                    if (bit.first) {
                        const double metric = tagged.lock_acc - last_acc_[a] + std::ldexp(last_acc_[a], -8);
                        const int shift = exponent(std::ldexp(last_amp_[a], -4));
                        last_acc_[a] = tagged.lock_acc;
                        last_amp_[a] = tagged.symbol_amp;
                        shadow_[a] += std::ldexp(metric, -shift) - std::ldexp(shadow_[a], -8);
                        const double threshold = std::ldexp(tagged.symbol_amp, -shift);
                        slow_lock_[a] = slow_lock_[a] ? shadow_[a] > 0.0 : shadow_[a] > threshold;
                    }
                    port[a].lock = slow_lock_[a];
                    metric_[a] = shadow_[a];
                }

                // lock set after the set condition held for a run of symbols, cleared as before
                if (rule_.set_persist > 0) {
                    if (bit.first) {
                        run_[a] = tagged.lock_acc > tagged.symbol_amp ? run_[a] + 1 : 0;
                        slow_lock_[a] = slow_lock_[a] ? tagged.tracking : run_[a] >= rule_.set_persist;
                    }
                    port[a].lock = slow_lock_[a];
                }
                if (plant_ && a == 0) port[a].value = -port[a].value;
                if (bit.first) {
                    held_[a] = port[a].lock ? std::min(held_[a] + 1, 1 << 20) : 0;
                    amp_[a] = port[a].amp;
                }

                // weight from the lock metric, on the amplitude's scale, zero at or below zero
                if (rule_.quality) {
                    const double scaled = std::ldexp(std::max(0.0, tagged.lock_acc) / 16.0, 15 - soft_shift_ - 2);
                    port[a].amp = static_cast<unsigned>(std::min(4095.0, std::floor(scaled)));
                    if (bit.first) amp_[a] = port[a].amp;
                }
                if (a == 1 && port[a].lock && !lock_[a]) ++lock_rises_;
                lock_[a] = port[a].lock;
            }
            apply_rule(port);
            note(port);
            decoder_.cycle(port[0], port[1]);
        }
    }

    // Exponent of an amplitude held at F15, as the demodulator takes it
    static int exponent(double amp) {
        const double scaled = std::ldexp(amp, 15);
        if (scaled < 1.0) return 0;
        int e = 0;
        std::frexp(scaled, &e);
        return e - 1;
    }

    void apply_rule(SoftInput (&port)[antennas]) {
        bool drop[antennas] = {false, false};
        for (int a = 0; a < antennas; ++a) {
            if (rule_.persist > 0 && held_[a] < rule_.persist) drop[a] = true;
            if (rule_.second > 0 && held_[a] < rule_.second && held_[1 - a] > held_[a]) drop[a] = true;
            if (rule_.metric_shift >= 0 && lock_[1 - a] && metric_[a] < std::ldexp(metric_[1 - a], -rule_.metric_shift) &&
                (!rule_.younger || held_[a] < held_[1 - a]))
                drop[a] = true;
        }
        for (int a = 0; a < antennas; ++a)
            if (drop[a]) port[a].lock = false;
    }

    // Count what the decoder will see of branch B, per symbol
    void note(const SoftInput (&port)[antennas]) {
        if (!(port[1].valid && port[1].first)) return;
        ++window_.symbols_b;
        if (port[1].lock) ++window_.usable_b;
        if (port[0].lock) ++window_.usable_a;
        if (port[1].lock && port[0].lock && amp_[0] > 0) {
            window_.weight_ratio += static_cast<double>(amp_[1]) / amp_[0];
            ++window_.weighted;
        }
    }

    Rule rule_;
    bool plant_;
    Ddc<Fixed> ddc_[antennas];
    Demod<Fixed> demod_[antennas];
    Decoder<Fixed> decoder_;
    double cycles_per_output_;
    int soft_shift_;
    double credit_ = 0.0;
    std::vector<SoftBit> bits_;
    std::deque<TaggedBit> pending_[antennas];
    bool lock_[antennas] = {false, false};
    int held_[antennas] = {0, 0};
    unsigned amp_[antennas] = {0, 0};
    double metric_[antennas] = {0.0, 0.0};
    Window window_;
    long lock_rises_ = 0;
    double last_amp_[antennas] = {0.0, 0.0};
    double slow_amp_[antennas] = {0.0, 0.0};
    bool slow_lock_[antennas] = {false, false};
    int run_[antennas] = {0, 0};
    double last_acc_[antennas] = {0.0, 0.0};
    double shadow_[antennas] = {0.0, 0.0};
    long symbols_[antennas] = {0, 0};
    long frozen_ = 0;
};

// Transmitters and channel as the top-level testbench sets them
class Ground {
public:
    Ground(const Options& options, uint64_t seed) {
        for (int c = 0; c < carriers; ++c) settings_[c] = carrier_setting(c);
        ChannelConfig channel = CompositeSource<Fixed>::default_channel(settings_, options.ebn0_db, seed);
        const std::array<double, carriers> offset_hz = {2100.0, -1700.0, 900.0, -2600.0};
        const std::array<double, carriers> drift = {300.0, -200.0, 150.0, -400.0};
        const std::array<double, carriers> ppm = {35.0, -25.0, 15.0, -45.0};
        for (int c = 0; c < carriers; ++c) {
            TransmitterConfig& tx = channel.transmitters[c];
            tx.carrier_offset_hz = offset_hz[c];
            tx.drift_hz_per_s = drift[c];
            tx.rate_offset_ppm = ppm[c];
            tx.path[0].delay = 0.3 * c;
            tx.path[1].delay = 0.3 * c + 0.85;
            tx.path[1].gain_db = options.channel == "fade" ? -18.0 : options.channel == "equal" ? 0.0 : -2.0 - c;
            tx.path[1].dead = options.channel == "dead";
            tx.path[1].phase_deg = 40.0 + 70.0 * c;
        }
        source_ = std::make_unique<CompositeSource<Fixed>>(settings_, channel);
        for (int c = 0; c < carriers; ++c) random_[c].seed(seed * 77 + c);
    }

    uint64_t next_word() {
        for (int c = 0; c < carriers; ++c)
            while (source_->modulator(c).queued() < 1) queue_frame(c);
        uint64_t word = 0;
        Complex antenna0, antenna1;
        source_->next(word, antenna0, antenna1);
        if (burst_left_ > 0) {
            word = burst_random_() & 0xFFFFFFFFFFFFull;
            --burst_left_;
        }
        return word;
    }

    void burst() { burst_left_ = burst_words; }

    // Sent frame number of a payload, -1 when unknown
    long find(int c, const Bits& payload) const {
        auto found = numbers_by_payload_[c].find(payload);
        return found == numbers_by_payload_[c].end() ? -1 : found->second;
    }

    bool bad(long number) const { return number % bad_crc_every == 3; }
    long started(int c) const { return static_cast<long>(source_->modulator(c).frames().size()); }

private:
    void queue_frame(int c) {
        const int rows = settings_[c].rows;
        const long number = sent_[c]++;
        Bits payload(payload_bits(rows));
        std::uniform_int_distribution<int> bit(0, 1);
        for (auto& b : payload) b = static_cast<uint8_t>(bit(random_[c]));
        const uint16_t header = pack_header({static_cast<unsigned>(c), FrameType::data,
                                             static_cast<unsigned>(number & 0xFFF)});
        std::vector<uint16_t> words = frame_words(header, payload);
        if (bad(number)) words.back() ^= 0x0811;
        source_->modulator(c).push_frame(words);
        numbers_by_payload_[c][payload] = number;
    }

    std::array<CarrierConfig, carriers> settings_;
    std::unique_ptr<CompositeSource<Fixed>> source_;
    std::array<std::mt19937_64, carriers> random_;
    std::array<long, carriers> sent_{};
    std::array<std::map<Bits, long>, carriers> numbers_by_payload_;
    std::mt19937_64 burst_random_{12345};
    uint64_t burst_left_ = 0;
};

Complex antenna_value(uint64_t word, int antenna) {
    auto field = [](uint64_t value) {
        value &= 0xFFF;
        return static_cast<double>(static_cast<int64_t>(value ^ 0x800) - 0x800) / 2048.0;
    };
    return {field(word >> (24 * antenna)), field(word >> (24 * antenna + 12))};
}

// Per carrier and rule, frames good on each path
struct Tally {
    long sent = 0;
    long both = 0;
    long combined_only = 0;
    long reference_only = 0;
    long combined = 0;
    long reference = 0;
    long lost_with_b = 0;
    long symbols_b = 0;
    long usable_b = 0;
    long replica_differs = 0;
    long stock = 0;
};

struct FrameRecord {
    std::array<bool, 3> good{};
    Window window;
    bool closed = false;
};

}  // namespace

int main(int argc, char** argv) {
    Options options;
    try {
        options = parse(argc, argv);
    } catch (const std::exception& error) {
        std::fprintf(stderr, "antenna_study: %s\n", error.what());
        return 2;
    }
    std::vector<Rule> rules;
    for (const std::string& text : options.rules) rules.push_back(Rule::from(text));
    const size_t rule_count = rules.size();
    std::vector<std::array<Tally, carriers>> totals(rule_count);
    int passed = 0, failed = 0;

    for (int s = 0; s < options.seeds; ++s) {
        const uint64_t seed = options.seed + static_cast<uint64_t>(s);
        Ground ground(options, seed);

        // start the receivers after a lead-in, as the testbench arms them after power-up
        const uint64_t lead_words = static_cast<uint64_t>(options.start_us) * words_per_us;
        for (uint64_t n = 0; n < lead_words; ++n) ground.next_word();

        std::array<std::unique_ptr<Receiver<Fixed>>, carriers> reference, library;
        std::vector<std::array<std::unique_ptr<StudyReceiver>, carriers>> study(rule_count), alone_(rule_count);
        for (int c = 0; c < carriers; ++c) {
            reference[c] = std::make_unique<Receiver<Fixed>>(carrier_setting(c), false);
            library[c] = std::make_unique<Receiver<Fixed>>(carrier_setting(c), true);
            for (size_t r = 0; r < rule_count; ++r)
            for (size_t r = 0; r < rule_count; ++r) {
                study[r][c] = std::make_unique<StudyReceiver>(carrier_setting(c), rules[r], options.plant);
                Rule alone = rules[r];
                alone.b_off = true;
                alone_[r][c] = std::make_unique<StudyReceiver>(carrier_setting(c), alone, false);
            }
        }

        // frame records per rule and carrier, by sent number
        std::vector<std::array<std::map<long, FrameRecord>, carriers>> records(rule_count);
        std::array<long, carriers> last_started{};
        std::array<long, carriers> first_counted{};
        std::array<long, carriers> last_rises{};
        std::array<std::vector<long>, carriers> library_numbers, replica_numbers;

        const uint64_t words = static_cast<uint64_t>(options.traffic_us) * words_per_us;
        for (uint64_t n = 0; n < words; ++n) {
            // burst in the middle of every millisecond
            if (options.bursts && n % (1000 * words_per_us) == 500 * words_per_us) ground.burst();
            const uint64_t word = ground.next_word();
            const uint32_t index = static_cast<uint32_t>(n);
            const Complex a0 = antenna_value(word, 0), a1 = antenna_value(word, 1);

            const bool started_late = static_cast<long>(n) >= options.delay_words;
            for (int c = 0; c < carriers; ++c) {
                const long rises = study[0][c]->lock_rises();
                if (options.lock_log && n > 0 && rises != last_rises[c])
                    std::printf("antenna_study: seed %llu carrier %d branch B lock set at %.1f us, %.1f us after the last burst started\n",
                                static_cast<unsigned long long>(seed), c, n / double(words_per_us),
                                std::fmod(n / double(words_per_us) + 500.0, 1000.0));
                last_rises[c] = rises;
                trace.now_us = n / double(words_per_us);
                trace.current = s == 0 && rules.size() > 0 ? c : -1;
                reference[c]->push(index, a0, Complex(0.0, 0.0));
                if (started_late) library[c]->push(index, a0, a1);
                for (size_t r = 0; r < rule_count && started_late; ++r) study[r][c]->push(index, a0, a1);
                for (size_t r = 0; r < rule_count; ++r) alone_[r][c]->push(index, a0, Complex(0.0, 0.0));
                if (static_cast<long>(n) == options.delay_words) first_counted[c] = ground.started(c) + 1;

                // close the branch window of every frame that has ended on the air
                const long started = ground.started(c);
                if (started != last_started[c]) {
                    const long ended = last_started[c] - 1;
                    for (size_t r = 0; r < rule_count; ++r) {
                        const Window window = study[r][c]->take_window();
                        if (ended >= 0) {
                            records[r][c][ended].window = window;
                            records[r][c][ended].closed = true;
                        }
                    }
                    last_started[c] = started;
                }

                // good frames on each path
                auto& from_library = library[c]->decoder().frames();
                while (!from_library.empty()) {
                    library_numbers[c].push_back(ground.find(c, parse_words(from_library.front(), carrier_rows[c]).payload));
                    from_library.pop_front();
                }
                for (size_t r = 0; r < rule_count; ++r) {
                    auto& map = records[r][c];
                    auto& produced = study[r][c]->decoder().frames();
                    while (!produced.empty()) {
                        const WordFrame frame = parse_words(produced.front(), carrier_rows[c]);
                        produced.pop_front();
                        const long number = ground.find(c, frame.payload);
                        if (r == 0) replica_numbers[c].push_back(number);
                        if (number >= 0) map[number].good[0] = true;
                    }
                }
                auto& produced = reference[c]->decoder().frames();
                while (!produced.empty()) {
                    const WordFrame frame = parse_words(produced.front(), carrier_rows[c]);
                    produced.pop_front();
                    const long number = ground.find(c, frame.payload);
                    for (size_t r = 0; r < rule_count && number >= 0; ++r) records[r][c][number].good[2] = true;
                }
                for (size_t r = 0; r < rule_count; ++r) {
                    auto& from_alone = alone_[r][c]->decoder().frames();
                    while (!from_alone.empty()) {
                        const long number = ground.find(c, parse_words(from_alone.front(), carrier_rows[c]).payload);
                        from_alone.pop_front();
                        if (number >= 0) records[r][c][number].good[1] = true;
                    }
                }
            }
            if (n % (words / 4) == words / 4 - 1)
                std::printf("antenna_study: seed %llu, %s, %ld of %ld us\n", static_cast<unsigned long long>(seed),
                            options.channel.c_str(), static_cast<long>((n + 1) / words_per_us), options.traffic_us),
                    std::fflush(stdout);
        }

        // tally the frames whose air time ended inside the run
        for (size_t r = 0; r < rule_count; ++r)
            for (int c = 0; c < carriers; ++c) {
                Tally& tally = totals[r][c];
                for (long number = first_counted[c]; number + 1 < last_started[c]; ++number) {
                    if (ground.bad(number)) continue;
                    const FrameRecord& record = records[r][c][number];
                    tally.symbols_b += record.window.symbols_b;
                    tally.usable_b += record.window.usable_b;
                    ++tally.sent;
                    tally.combined += record.good[0];
                    tally.reference += record.good[1];
                    tally.stock += record.good[2];
                    if (record.good[0] && record.good[1]) ++tally.both;
                    else if (record.good[0]) ++tally.combined_only;
                    else if (record.good[1]) {
                        ++tally.reference_only;
                        if (record.window.usable_b > 0) ++tally.lost_with_b;
                    }
                    if (options.frames && record.good[0] != record.good[1]) {
                        const Window& w = record.window;
                        std::printf("antenna_study: seed %llu rule %s carrier %d frame %ld %s: B usable %ld of %ld "
                                    "symbols, A usable %ld, mean weight B/A %.2f\n",
                                    static_cast<unsigned long long>(seed), rules[r].name.c_str(), c, number,
                                    record.good[0] ? "combined only" : "antenna 0 only", w.usable_b, w.symbols_b,
                                    w.usable_a, w.weighted ? w.weight_ratio / w.weighted : 0.0);
                    }
                }
            }

        // the replica of the library receiver must decode what the library does
        if (rules[0].name != "none") {
            std::printf("antenna_study: FAIL replica check not run, the first rule is %s, not none\n", rules[0].name.c_str());
            ++failed;
        }
        for (int c = 0; c < carriers; ++c) {
            const bool same = rules[0].name != "none" || library_numbers[c] == replica_numbers[c];
            if (!same) ++totals[0][c].replica_differs;
            if (rules[0].name == "none") {
                if (same) ++passed;
                else ++failed;
                std::printf("antenna_study: %s seed %llu carrier %d replica %zu frames, library receiver %zu\n",
                            same ? "ok  " : "FAIL", static_cast<unsigned long long>(seed), c,
                            replica_numbers[c].size(), library_numbers[c].size());
            }
        }
    }

    // table per rule
    std::printf("antenna_study: channel %s, Eb/N0 %.1f dB, %d seeds from %llu, %ld us each, bursts %s\n",
                options.channel.c_str(), options.ebn0_db, options.seeds, static_cast<unsigned long long>(options.seed),
                options.traffic_us, options.bursts ? "on" : "off");
    std::printf("%-10s %7s %6s %9s %9s %9s %9s %9s %9s %9s\n", "rule", "carrier", "sent", "combined", "antenna0",
                "stock a0", "comb.only", "ant0.only", "lost, B", "B usable");
    for (size_t r = 0; r < rule_count; ++r) {
        Tally sum;
        for (int c = 0; c <= carriers; ++c) {
            const Tally& t = c < carriers ? totals[r][c] : sum;
            std::printf("%-10s %7s %6ld %9ld %9ld %9ld %9ld %9ld %9ld %8.1f%%\n", rules[r].name.c_str(),
                        c < carriers ? std::to_string(c).c_str() : "all", t.sent, t.combined, t.reference, t.stock,
                        t.combined_only, t.reference_only, t.lost_with_b,
                        t.symbols_b ? 100.0 * t.usable_b / t.symbols_b : 0.0);
            if (c < carriers) {
                sum.sent += t.sent;
                sum.combined += t.combined;
                sum.reference += t.reference;
                sum.stock += t.stock;
                sum.combined_only += t.combined_only;
                sum.reference_only += t.reference_only;
                sum.lost_with_b += t.lost_with_b;
                sum.symbols_b += t.symbols_b;
                sum.usable_b += t.usable_b;
            }
        }
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
