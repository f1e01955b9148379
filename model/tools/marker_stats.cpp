// Marker window statistics on the combined stream
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <stdexcept>
#include <string>
#include <vector>

#include "modem/chain.hpp"

using namespace modem;

struct Options {
    std::string mode = "cpfsk";
    std::string policy = "fixed";
    double ebn0 = 10.0;
    long frames = 100;
    uint64_t seed = 1;
};

static Options parse(int argc, char** argv) {
    Options options;
    for (int k = 1; k + 1 < argc; k += 2) {
        const std::string name = argv[k], value = argv[k + 1];
        if (name == "--mode") options.mode = value;
        else if (name == "--policy") options.policy = value;
        else if (name == "--ebn0") options.ebn0 = std::stod(value);
        else if (name == "--frames") options.frames = std::stol(value);
        else if (name == "--seed") options.seed = std::stoull(value);
        else throw std::invalid_argument("unknown option " + name);
    }
    return options;
}

template <class P>
static int run(const Options& options) {
    // run the link with the sweep's channel
    LinkConfig config;
    config.carrier = carrier_for(waveform_from_name(options.mode));
    config.ebn0_db = options.ebn0;
    config.carrier_offset_hz = 4e3;
    config.drift_hz_per_s = 100.0;
    config.rate_offset_ppm = 50.0;
    config.seed = options.seed;
    Link<P> link(config);
    const int bits = bits_per_symbol(config.carrier.mode);
    const long period = frame_symbols(config.carrier.rows, bits);
    const long samples = (options.frames + 2) * samples_per_frame(link.carrier());
    for (long n = 0; n < samples; ++n) {
        link.step();
        if (n % (samples / 10) == 0) std::printf("progress %ld%%\n", 100 * n / samples), std::fflush(stdout);
    }
    const std::vector<double>& combined = link.decoder().combined();
    const long symbols = static_cast<long>(combined.size()) / bits;

    // every window of 32 symbols, ending at symbol n
    std::vector<MarkerMatch> windows(symbols);
    for (long n = marker_symbols - 1; n < symbols; ++n) {
        MarkerMatch& match = windows[n];
        for (int j = 0; j < marker_symbols; ++j)
            for (int i = 0; i < bits; ++i) {
                const double term = marker_sign(j, i, bits) * combined[(n - marker_symbols + 1 + j) * bits + i];
                match.magnitude += std::abs(term);
                if (term < 0) match.disagreement -= term;
            }
        match.correlation = match.magnitude - 2 * match.disagreement;
    }

    // the marker windows are the residue with the largest mean correlation
    std::vector<double> mean(period, 0.0);
    for (long n = 0; n < symbols; ++n) mean[n % period] += windows[n].correlation;
    long residue = 0;
    for (long r = 0; r < period; ++r)
        if (mean[r] > mean[residue]) residue = r;

    // count passes per setting, and the old absolute rule at 96 b
    long markers = 0, data = 0, marker_pass[4] = {}, data_pass[4] = {}, marker_old = 0, data_old = 0;
    double lowest = 1.0, mean_magnitude = 0.0;
    for (long n = 2 * period; n < symbols; ++n) {
        const MarkerMatch& match = windows[n];
        const bool marker = n % period == residue;
        (marker ? markers : data)++;
        for (int s = 0; s < 4; ++s) (marker ? marker_pass : data_pass)[s] += marker_passes(match, s);
        (marker ? marker_old : data_old) += match.correlation >= 96 * bits;
        if (marker) {
            mean_magnitude += match.magnitude;
            if (match.magnitude > 0) lowest = std::min(lowest, match.correlation / match.magnitude);
        }
    }
    std::printf("mode %s policy %s ebn0 %.2f seed %llu: %ld marker windows (mean E %.1f, lowest C/E %.3f), %ld data windows\n",
                options.mode.c_str(), options.policy.c_str(), options.ebn0,
                static_cast<unsigned long long>(options.seed), markers, markers ? mean_magnitude / markers : 0.0,
                lowest, data);
    for (int s = 0; s < 4; ++s)
        std::printf("  setting %d: markers missed %ld of %ld, data windows passing %ld (%.3g)\n", s,
                    markers - marker_pass[s], markers, data_pass[s], data ? double(data_pass[s]) / data : 0.0);
    std::printf("  absolute C >= %d: markers missed %ld, data windows passing %ld (%.3g)\n", 96 * bits,
                markers - marker_old, data_old, data ? double(data_old) / data : 0.0);
    const bool found = markers >= options.frames / 2;
    std::printf("%d passed, %d failed\n", found ? 1 : 0, found ? 0 : 1);
    return found ? 0 : 1;
}

int main(int argc, char** argv) {
    try {
        const Options options = parse(argc, argv);
        return options.policy == "fixed" ? run<Fixed>(options) : run<Float>(options);
    } catch (const std::exception& error) {
        std::fprintf(stderr, "marker_stats: %s\n", error.what());
        return 1;
    }
}
