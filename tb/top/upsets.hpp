// Upset injection of the top-level benches
#pragma once

#include <functional>
#include <string>
#include <vector>

namespace upsets {

enum Domain { domain_rx, domain_dsp, domain_loop, domain_ctrl, domains };

// Checks and messages go through the bench that links the injection
struct Hooks {
    std::string prefix = "upsets";
    std::string plant;
    std::function<void(bool, const std::string&)> check;
};

void bind(const Hooks& hooks);
bool active();

// Flips from now on count as flips during traffic
void traffic(bool on);

// Flips so far, and at the end the figures, the record and the listing checks
void progress();
void finish();

// One single register flipped in a segment run
struct SiteFlip {
    int index;
    double time_us;
    int domain;
    std::string kind;
    std::string group;
    std::string name;
    bool dry;
};

bool sites_active();
const std::vector<SiteFlip>& site_flips();

}  // namespace upsets
