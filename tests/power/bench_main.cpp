#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

// Reads +NAME=VALUE from the command line, or returns an empty string
static std::string plusarg(VerilatedContext* context, const std::string& name) {
  const std::string match = context->commandArgsPlusMatch((name + "=").c_str());
  if (match.empty()) return "";
  return match.substr(name.size() + 2);
}

static uint64_t ticks(VerilatedContext* context, const std::string& nanoseconds) {
  const double per_ns = std::pow(10.0, -9 - context->timeprecision());
  return static_cast<uint64_t>(std::llround(std::stod(nanoseconds) * per_ns));
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto top = std::make_unique<Vbench>(context.get(), "TOP");

  // WINDOW
  const std::string window_file = plusarg(context.get(), "window_saif");
  const std::string start_file = plusarg(context.get(), "start_saif");
  const bool tracing = !window_file.empty();
  uint64_t from = 0;
  uint64_t to = 0;
  if (tracing) {
    if (start_file.empty() || plusarg(context.get(), "window_from_ns").empty() ||
        plusarg(context.get(), "window_to_ns").empty()) {
      std::fprintf(stderr, "activity: +window_saif needs +start_saif, +window_from_ns and +window_to_ns\n");
      return 2;
    }
    from = ticks(context.get(), plusarg(context.get(), "window_from_ns"));
    to = ticks(context.get(), plusarg(context.get(), "window_to_ns"));
    if (to <= from) {
      std::fprintf(stderr, "activity: empty window %llu to %llu\n", (unsigned long long)from,
                   (unsigned long long)to);
      return 2;
    }
  }

  // Both files see the same signals. The start file is closed at once, so that it holds only the
  // values at the window's start, which the window file wrongly counts as a first toggle.
  VerilatedSaifC window;
  VerilatedSaifC start;
  bool connected = false;

  // RUN
  // The state between two time slots is constant, so a file opened before the next slot records
  // the values of the window's first instant. It is opened one tick early where the next slot
  // falls exactly on the start, because a second dump at the same time is ignored.
  enum { BEFORE, OPEN, CLOSED } state = BEFORE;
  uint64_t opened = 0;
  while (!context->gotFinish()) {
    top->eval();
    // A separately verilated block is created during the first evaluation, and the context
    // connects only the models that exist at that point.
    if (tracing && !connected) {
      context->trace(&window, 99);
      context->trace(&start, 99);
      connected = true;
    }
    if (state == OPEN) window.dump(context->time());
    if (!top->eventsPending()) break;
    const uint64_t next = top->nextTimeSlot();
    if (tracing && state == BEFORE && next >= from) {
      if (from == 0) {
        std::fprintf(stderr, "activity: the window must start after time zero\n");
        return 2;
      }
      opened = next > from ? from : from - 1;
      window.open(window_file.c_str());
      start.open(start_file.c_str());
      window.dump(opened);
      start.dump(opened);
      start.close();
      state = OPEN;
    }
    if (state == OPEN && next >= to) {
      window.dump(to);
      window.close();
      state = CLOSED;
      std::printf("ACTIVITY window %llu %llu opened %llu ticks_per_ns %.0f\n", (unsigned long long)from,
                  (unsigned long long)to, (unsigned long long)opened,
                  std::pow(10.0, -9 - context->timeprecision()));
    }
    context->time(next);
  }
  top->final();

  if (tracing && state != CLOSED) {
    std::fprintf(stderr, "activity: the run ended before the window closed\n");
    return 2;
  }
  return 0;
}
