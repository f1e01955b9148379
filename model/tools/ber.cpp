// Bit-error-rate point
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <stdexcept>
#include <string>

#include "modem/chain.hpp"

using namespace modem;

struct Options {
    std::string mode = "dqpsk";
    std::string policy = "fixed";
    double ebn0 = 6.0;
    long frames = 100;
    long warmup = 3;
    uint64_t seed = 1;
    int rows = rows_max;
    unsigned rate_code = 0;
    int chips = 8;
    double carrier = 3e6;
    double offset = 4e3;
    double drift = 100.0;
    double ppm = 50.0;
    double rx_rms = 0.25;
    int soft_shift = -1;
    int scale = -1;
};

static Options parse(int argc, char** argv) {
    Options options;
    std::map<std::string, std::string> values;
    for (int k = 1; k < argc; ++k) {
        const std::string name = argv[k];
        if (name.rfind("--", 0) != 0 || k + 1 >= argc) throw std::invalid_argument("bad option " + name);
        values[name.substr(2)] = argv[++k];
    }
    for (const auto& [name, value] : values) {
        if (name == "mode") options.mode = value;
        else if (name == "policy") options.policy = value;
        else if (name == "ebn0") options.ebn0 = std::stod(value);
        else if (name == "frames") options.frames = std::stol(value);
        else if (name == "warmup") options.warmup = std::stol(value);
        else if (name == "seed") options.seed = std::stoull(value);
        else if (name == "rows") options.rows = std::stoi(value);
        else if (name == "rate-code") options.rate_code = static_cast<unsigned>(std::stoul(value));
        else if (name == "chips") options.chips = std::stoi(value);
        else if (name == "carrier") options.carrier = std::stod(value);
        else if (name == "offset") options.offset = std::stod(value);
        else if (name == "drift") options.drift = std::stod(value);
        else if (name == "ppm") options.ppm = std::stod(value);
        else if (name == "rx-rms") options.rx_rms = std::stod(value);
        else if (name == "soft-shift") options.soft_shift = std::stoi(value);
        else if (name == "scale") options.scale = std::stoi(value);
        else throw std::invalid_argument("unknown option --" + name);
    }
    if (options.policy != "fixed" && options.policy != "float") throw std::invalid_argument("policy is fixed or float");
    if (options.frames < 1) throw std::invalid_argument("frames must be positive");
    return options;
}

template <class P>
int run(const Options& options) {
    // set up the link
    LinkConfig config;
    config.carrier = carrier_for(waveform_from_name(options.mode));
    config.carrier.rows = options.rows;
    config.carrier.rate_code = options.rate_code;
    config.carrier.chips = options.chips;
    config.carrier.carrier_hz = options.carrier;
    if (options.soft_shift >= 0) config.carrier.soft_shift = options.soft_shift;
    if (options.scale >= 0) config.carrier.decoder_scale = options.scale;
    config.ebn0_db = options.ebn0;
    config.carrier_offset_hz = options.offset;
    config.drift_hz_per_s = options.drift;
    config.rate_offset_ppm = options.ppm;
    config.rx_rms = options.rx_rms;
    config.seed = options.seed;
    Link<P> link(config);
    Decoder<P>& decoder = link.decoder();
    const long per_frame = samples_per_frame(link.carrier());

    // run until the warm-up frames are decoded, then count
    const long limit = (options.warmup + options.frames + 4) * per_frame * 2;
    const DecoderCounters* counters = &decoder.counters();
    DecoderCounters start{};
    bool counting = false, stalled = false;
    long reported = 0, decoded = 0, lost = 0, sent_after_good = 0;
    int last_sequence = -1;
    uint32_t bad_at_good = 0;
    for (long sample = 0;; ++sample) {
        if (sample >= limit) {
            stalled = true;
            break;
        }
        link.step();
        const long now = static_cast<long>(counters->frames_good + counters->frames_bad);
        const bool waited = !counting && sample >= options.warmup * per_frame * 2;
        if (now == decoded && !waited) continue;
        decoded = now;

        // find lost frames from gaps in the sequence count of good frames
        for (const auto& words : decoder.frames()) {
            const int sequence = words.front() & 0xFFF;
            if (counting && last_sequence >= 0) {
                const long gap = (sequence - last_sequence) & 0xFFF;
                lost += std::max(0L, gap - 1 - static_cast<long>(counters->frames_bad - bad_at_good));
            }
            last_sequence = sequence;
            bad_at_good = counters->frames_bad;
            sent_after_good = static_cast<long>(link.modulator().frames().size());
        }
        decoder.frames().clear();

        // A CRC failure in the warm-up stays with the good frame before it,
        // so the gap it leaves is not charged to the window as a lost frame.
        if (!counting && (decoded >= options.warmup || waited)) {
            counting = true;
            start = *counters;
            sent_after_good = static_cast<long>(link.modulator().frames().size());
        }
        if (!counting) continue;
        const long window = decoded - static_cast<long>(start.frames_good + start.frames_bad);
        if (window >= reported + 100) {
            reported = window;
            std::printf("progress frames=%ld errors=%llu bits=%llu\n", window,
                        static_cast<unsigned long long>(counters->ber_errors - start.ber_errors),
                        static_cast<unsigned long long>(counters->ber_bits - start.ber_bits));
            std::fflush(stdout);
        }
        if (window >= options.frames) break;
    }

    // a run that hit its limit also lost the frames sent since the last good one, two in flight excepted
    if (stalled) {
        const long tail = static_cast<long>(link.modulator().frames().size()) - sent_after_good - 2 -
                          static_cast<long>(counters->frames_bad - bad_at_good);
        lost += std::max(0L, tail);
    }

    // report the window
    const long good = static_cast<long>(counters->frames_good - start.frames_good);
    const long bad = static_cast<long>(counters->frames_bad - start.frames_bad);
    std::printf("result mode=%s policy=%s ebn0=%.2f bits=%llu errors=%llu frames=%ld lost=%ld crc_fail=%ld "
                "payload=%d acquisitions=%u sync_losses=%u soft_shift=%d scale=%d seed=%llu\n",
                options.mode.c_str(), options.policy.c_str(), options.ebn0,
                static_cast<unsigned long long>(counters->ber_bits - start.ber_bits),
                static_cast<unsigned long long>(counters->ber_errors - start.ber_errors), good + bad, lost, bad,
                payload_bits(options.rows), counters->acquisitions - start.acquisitions,
                counters->sync_losses - start.sync_losses, link.carrier().soft_shift, link.carrier().decoder_scale,
                static_cast<unsigned long long>(options.seed));
    if (counters->ber_bits == start.ber_bits) std::printf("no payload bits were counted\n");
    return 0;
}

int main(int argc, char** argv) {
    try {
        const Options options = parse(argc, argv);
        return options.policy == "fixed" ? run<Fixed>(options) : run<Float>(options);
    } catch (const std::exception& error) {
        std::fprintf(stderr, "ber: %s\n", error.what());
        return 1;
    }
}
